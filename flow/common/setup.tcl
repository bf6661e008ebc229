set level $::env(LEVEL)
set stage $::env(STAGE)
set build_dir build/$level
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)

# kit
set site asap7sc7p5t
set vts {R L SL}
set tap_master TAPCELL_ASAP7_75t_R
set tie_low {TIELOx1_ASAP7_75t_R L}
set sram_master fakeregfile_64x64
set partitions {rri_bank rri_repack}

# stages and the database that each starts from
set stages {floorplan pdn place scan repair clock groute route fill}
set previous_stage {
  pdn floorplan place pdn scan place repair scan report repair clock repair
  groute clock route groute fill route final fill
}

# cells that layout may add or size to
# repairs keep to RVT and LVT, so that the SLVT share stays where synthesis left it, and flops
# keep the one scan flop size that the chains and spares use
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL ICG* DFF* DHL* DLL* SDFL* SDFHx2* SDFHx3* SDFHx4*}

# scan cells
set plain_flop DFFHQNx1
set scan_flop SDFHx1

# spare cluster, with an inverter in place of the MUX2 that the kit lacks
set spare_cells {INVx1 NAND2x1 NOR2x1 AOI21x1 AO22x1 INVx1}
set spare_share 0.028

# timing
# clock wires are estimated as M5, on which the tree is routed, since the platform's figure is
# nearly three times the resistance of M5
set slow_corner SS
set fast_corner FF
set typical_corner TT
set clock_wire_layer M5

# stages after the tree time the slow and the fast corner together, so that hold is repaired
# at both, and the last stage adds the typical corner for the clock slew
# the last stage reads the constraints again after extraction, so that the port budgets count
# from the same register as at sign-off
set tree_stages {groute route fill}
set hold_stages {clock groute route fill}

# hold
# the kit's delay cells are barred with the other weak cells, and are freed for hold repair
# alone, since a buffer gives only about 10 ps at the fast corner and the port registers need more
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_buffer_percent 40

# margins
# repair aims this far past zero, setup at the slow corner and hold at the fast one, so that
# the estimate's error, the respin's reroute and flat timing stay inside what sign-off passes
set setup_margin 20
set hold_margin 6

# routing
set route_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
