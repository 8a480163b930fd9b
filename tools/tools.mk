# synthesis
SYNTH_COMMAND = gatesyn tools/synth.tcl

# layout
LAYOUT_COMMAND = laypnr -no_init -no_splash -threads 4 -exit
