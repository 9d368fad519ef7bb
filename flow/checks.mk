# RTL AND NETLIST CHECKS
.PHONY: xcheck vt-share lockstep one-bank rate

xcheck:
	tools/xcheck.sh --threads $(THREADS)

# LOCKSTEP AGAINST RELEASE 1.2.1
# Every test beside release 1.2.1, with every output of both levels compared in every cycle. That
# release is the RTL of 77dd165 with the STATUS patch of eco/status_register on it. The apb_reset
# run leaves out its test of reset orders, where the APB responses differ by design.
LOCKSTEP_COMMIT = 77dd165
LOCKSTEP_PATCH = eco/status_register/rtl.patch
LOCKSTEP_REFERENCE = build/lockstep_reference

$(LOCKSTEP_REFERENCE)/rtl/ready: $(LOCKSTEP_PATCH)
	rm -rf $(LOCKSTEP_REFERENCE)
	mkdir -p $(@D)
	for file in $$(git ls-tree --name-only $(LOCKSTEP_COMMIT) rtl/); do \
	  git show $(LOCKSTEP_COMMIT):$$file > $(LOCKSTEP_REFERENCE)/$$file || exit 1; \
	done
	patch -p1 -d $(LOCKSTEP_REFERENCE) --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(LOCKSTEP_PATCH)
	touch $@

lockstep: $(LOCKSTEP_REFERENCE)/rtl/ready
	THREADS=$(THREADS) tests/lockstep.sh --reference $(LOCKSTEP_REFERENCE)/rtl --plusargs +skip_reset_orders

one-bank:
	tests/one_bank.sh

# SUSTAINED RATE BY ORDER OF ARRIVAL
# Fails while any order misses 8 cells in 17 cycles (34 with one bank).
rate:
	THREADS=$(THREADS) tests/rate/rate.sh --build build/rate

# Synthesized netlists until both levels are routed. Each netlist is one level, and the
# top's instances of srb_partition are counted with the partition's cells.
VT_SHARE_NETLISTS ?= build/srb_partition/1_synth.v build/srb_top/1_synth.v
VT_SHARE_LIMIT ?= 28

vt-share:
	python3 scripts/vt_share.py --limit $(VT_SHARE_LIMIT) $(VT_SHARE_NETLISTS)

# LAYOUT PICTURE
# The picture is committed as doc/srb_top.png; this target makes it again from the routed top.
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	build/srb_partition/srb_partition.lef

doc/srb_top.png: build/srb_top/6_final.def scripts/layout_picture.tcl
	awk '/^SPECIALNETS/{skip=1} !skip{print} /^END SPECIALNETS/{skip=0}' $< > build/srb_top/picture.def
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=build/srb_top/picture.def PICTURE_OUT=$@ PICTURE_RESOLUTION=0.8 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl

picture: doc/srb_top.png
.PHONY: picture

# IR DROP OVER BOTH LEVELS
# Reads both levels' sign-off drop results, so it runs after the top's whole sign-off.
IR_SUM_REPORT ?= build/signoff/ir_sum.rpt
IR_SUM_TOP ?= build/signoff/srb_top/ir

ir-sum:
	python3 scripts/ir_sum.py --top-ir $(IR_SUM_TOP) --partition-ir build/signoff/srb_partition/ir \
	  --partition-def $(PARTITION)/6_final.def --report $(IR_SUM_REPORT)

.PHONY: ir-sum

# INTEGRATION NOTES FIGURES
# The current-release tables of the Integration notes are written from a make signoff run's build
# folder. notes-check writes them again and fails on any difference with the committed ones.
NOTES_FIGURES = doc/figures
NOTES_BUILD ?= build
NOTES_SIGNOFF ?= $(NOTES_BUILD)/signoff
NOTES_SUMMARY ?= $(NOTES_BUILD)/make_signoff/summary.txt
NOTES_IR_SUM ?= $(NOTES_SIGNOFF)/ir_sum.rpt
NOTES_DRIVEN_HOLD ?= $(NOTES_BUILD)/handoff_checks/driven_hold.rst
notes_figures = python3 scripts/notes_figures.py --signoff $(NOTES_SIGNOFF) --summary $(NOTES_SUMMARY) \
  --ir-sum $(NOTES_IR_SUM) --driven-hold $(NOTES_DRIVEN_HOLD) --top-clock $(NOTES_BUILD)/srb_top/6_final_clock.rpt \
  --partition-clock $(NOTES_BUILD)/srb_partition/6_final_clock.rpt --flat $(NOTES_BUILD)/srb_top/flat \
  --scan-logs $(NOTES_BUILD)/make_signoff --top-chains $(NOTES_BUILD)/srb_top/scan_chains.txt \
  --partition-chains $(NOTES_BUILD)/srb_partition/scan_chains.txt --out $(1)

notes-figures:
	$(call notes_figures,$(NOTES_FIGURES))

notes-check:
	rm -rf build/notes_check
	$(call notes_figures,build/notes_check)
	diff -r $(NOTES_FIGURES) build/notes_check
	@echo "notes-check: $(NOTES_FIGURES) matches the reports"

.PHONY: notes-figures notes-check

# POWER BREAKDOWN
# Splits both levels' power on the sign-off workload and on an idle run. POWER_BUILD may name
# another build folder, which is only read.
POWER_BUILD ?= build
POWER_OUT ?= build/power
POWER_STEPS ?= signoff idle workload

power-breakdown:
	THREADS=$(THREADS) tests/power/breakdown.sh $(POWER_BUILD) $(POWER_OUT) $(POWER_STEPS)
.PHONY: power-breakdown
