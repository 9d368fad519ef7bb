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
