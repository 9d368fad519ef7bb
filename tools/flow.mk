# TOOL COMMANDS
THREADS ?= 4
MEASURE = /usr/bin/time -f '$(notdir $@): %e s wall, %M kB peak' -a -o $(basename $@).time
SYNTH = $(MEASURE) gatesyn --run-record $(basename $@).record.json $(CURDIR)/tools/synth.tcl
PNR = $(MEASURE) laypnr -threads $(THREADS) -no_splash -log $(basename $@).log -exit
# For short scripts that keep no log of their own
PNR_PLAIN = laypnr -threads $(THREADS) -no_splash -exit
SIGNOFF = signoff run -j $(THREADS)

# Hold repair mends the ends that miss their margin and pads no others.
export HOLD_REPAIR_OPTIONS = -hold_missed_only
SCAN_SHIFT = tools/scan_shift.sh
