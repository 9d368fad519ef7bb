# RTL AND NETLIST CHECKS
.PHONY: xcheck vt-share

xcheck:
	tools/xcheck.sh --threads $(THREADS)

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

ir-sum:
	python3 scripts/ir_sum.py --top-ir build/signoff/srb_top/ir --partition-ir build/signoff/srb_partition/ir \
	  --partition-def $(PARTITION)/6_final.def --report $(IR_SUM_REPORT)

.PHONY: ir-sum
