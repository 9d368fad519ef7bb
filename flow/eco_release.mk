# RELEASE 1.2.1 METAL-ONLY ECO
# Release 1.2.1 is release 1.2's routed top with the patches of eco/status_register applied on spare
# cells and M1 to M4. Its frozen base must come from release 1.2's own RTL and scripts, which rtl/
# and flow/ no longer hold, so the tree of the commit that last built the ECO is taken from git into
# the build folder and made there. Sign-off reads its results through signoff/srb_top_eco.toml.
.PHONY: eco-release eco-release-base-check eco-release-scan eco-release-flat-timing

ECO_RELEASE_COMMIT = fbb7390d909ddfddfae38ae78a8c071fcbfe4451
ECO_RELEASE = build/release_1_2_1

$(ECO_RELEASE)/tree.txt:
	@git cat-file -e $(ECO_RELEASE_COMMIT)^{commit} 2>/dev/null || \
	  { echo "eco-release: commit $(ECO_RELEASE_COMMIT) is not in this checkout's history"; exit 1; }
	rm -rf $(ECO_RELEASE)
	mkdir -p $(ECO_RELEASE)
	git archive $(ECO_RELEASE_COMMIT) | tar -x -C $(ECO_RELEASE)
	echo $(ECO_RELEASE_COMMIT) > $@

# The partition, the base, its check against release 1.2's checksums and the ECO on it, all in the
# tree's own build folder. TOP_ECO is the tree's own default. The settings that this Makefile
# exports are cleared, because the tree's flow would read them from the environment.
ECO_RELEASE_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u BUILD_DIR -u SDC_FILE \
	-u NETLIST -u RTL_FILES -u SYNTH_NETLIST -u EQ_WALL_SECONDS -u HOLD_REPAIR_OPTIONS \
	make -C $(ECO_RELEASE) THREADS=$(THREADS)

eco-release: $(ECO_RELEASE)/tree.txt
	$(ECO_RELEASE_MAKE) partition-final
	$(ECO_RELEASE_MAKE) top-final

eco-release-base-check: $(ECO_RELEASE)/tree.txt
	$(ECO_RELEASE_MAKE) top-base-check

eco-release-scan: $(ECO_RELEASE)/tree.txt
	$(ECO_RELEASE_MAKE) top-check-scan

eco-release-flat-timing: $(ECO_RELEASE)/tree.txt
	$(ECO_RELEASE_MAKE) top-flat-timing
