SYNTH = gatesyn tools/synth.tcl
PNR = laypnr -exit
