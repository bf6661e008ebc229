set_thread_count $::env(THREADS)
read_db $::env(DATABASE)

# cells with supply pins only (taps, fillers) carry no logic
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_cells $::env(NETLIST)
