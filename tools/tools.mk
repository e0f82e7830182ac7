# synthesis by gatesyn, layout by laypnr through the stock flow
export OPENROAD_EXE := $(shell command -v laypnr)
SYNTH_CMD = gatesyn --run-record $(@D)/logs/1_2_synth.run.json tools/synth.tcl
LAYOUT_CMD = $(OPENROAD_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit
