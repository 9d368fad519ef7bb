# TOOL COMMANDS
THREADS ?= 4
MEASURE = /usr/bin/time -f '$(notdir $@): %e s wall, %M kB peak' -a -o $(basename $@).time
SYNTH = $(MEASURE) gatesyn --run-record $(basename $@).record.json $(CURDIR)/tools/synth.tcl
PNR = $(MEASURE) laypnr -threads $(THREADS) -no_splash -log $(basename $@).log -exit
SIGNOFF = signoff run -j $(THREADS)
SCAN_SHIFT = tools/scan_shift.sh
