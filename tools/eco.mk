# ECO TOOL COMMANDS
# Kept apart from flow.mk, whose content is in every stage's stamp, so that the frozen levels'
# stamps stay those of their release.
ECO_MAP = $(MEASURE) gatesyn $(CURDIR)/tools/eco_map.tcl
