# The whole sign-off: both levels rebuilt to GDS, the command at each level,
# then the project's own checks; it runs outside CI. With make -j2 the
# partition's sign-off runs while the top is laid out. Each run's exit status
# is kept, and the target fails if any run or check failed.
SIGNOFF_OUT = $(BUILD)/signoff-all
TOP_NETLIST = $(BUILD)/d2d_top/7_eco/d2d_top.v
LINK_NETLIST = $(BUILD)/d2d_link/6_final/d2d_link.v
LINK_SPEF = $(BUILD)/signoff/d2d_link/parasitics/SS.spef
TOP_SPEF = $(BUILD)/signoff/d2d_top/parasitics/SS.spef
MACRO_MODEL = tb/models/fakeram_256x128.sv
MBIST_MAP = $(VIEWS_OUT)/d2d_top/d2d_top_mbist.csv

# Options of each level's run, for example --release, or --record where a
# level has no row in runs/signoff.csv yet. The top's run starts when the
# partition's has ended, so it may take more cores: its four timing audits
# (about 55 minutes each) then run side by side.
SIGNOFF_FLAGS_LINK ?=
SIGNOFF_FLAGS_TOP ?=
SIGNOFF_JOBS_TOP ?= $(NUM_THREADS)

$(SIGNOFF_OUT)/d2d_link.status: $(BUILD)/d2d_link/6_final/d2d_link.gds $(BUILD)/d2d_link/6_final/d2d_link.lef $(PARTITION_VIEWS)
	@mkdir -p $(@D)
	signoff run signoff/d2d_link.toml -D build=$(BUILD) -j $(NUM_THREADS) $(SIGNOFF_FLAGS_LINK) > $(@D)/d2d_link.log 2>&1; echo $$? > $@
	@tail -1 $(@D)/d2d_link.log

# The top's check of its levels reads the partition's whole run, so it
# comes second.
$(SIGNOFF_OUT)/d2d_top.status: $(BUILD)/d2d_top/7_eco/d2d_top.gds $(SIGNOFF_OUT)/d2d_link.status
	signoff run signoff/d2d_top.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_FLAGS_TOP) > $(@D)/d2d_top.log 2>&1; echo $$? > $@
	@tail -1 $(@D)/d2d_top.log

signoff: $(SIGNOFF_OUT)/d2d_link.status $(SIGNOFF_OUT)/d2d_top.status $(MBIST_MAP)
	@status=0; \
	for level in d2d_link d2d_top; do \
	  test "$$(cat $(SIGNOFF_OUT)/$$level.status)" = 0 || { echo "signoff run $$level: exit $$(cat $(SIGNOFF_OUT)/$$level.status)"; status=1; }; \
	done; \
	python3 scripts/scan_shift.py --netlist $(LINK_NETLIST) --top d2d_link --map $(BUILD)/d2d_link/scan_map.tsv \
	  --other-map $(BUILD)/d2d_top/scan_map.tsv --model $(MACRO_MODEL) --work $(SIGNOFF_OUT)/scan_link || status=1; \
	python3 scripts/scan_shift.py --netlist $(TOP_NETLIST) --netlist $(LINK_NETLIST) --top d2d_top \
	  --map $(BUILD)/d2d_top/scan_map.tsv --partition-map $(BUILD)/d2d_link/scan_map.tsv --model $(MACRO_MODEL) --work $(SIGNOFF_OUT)/scan_top || status=1; \
	python3 scripts/reset_xsim.py --top d2d_link --netlist $(LINK_NETLIST) --model $(MACRO_MODEL) --work $(SIGNOFF_OUT)/reset_link || status=1; \
	python3 scripts/reset_xsim.py --top d2d_top --netlist $(TOP_NETLIST) --netlist $(LINK_NETLIST) --model $(MACRO_MODEL) --model tb/models/clock_gate_cell.sv --work $(SIGNOFF_OUT)/reset_top || status=1; \
	python3 scripts/netlist_mbist.py --netlist $(TOP_NETLIST) --netlist $(LINK_NETLIST) --mbist-map $(MBIST_MAP) --work $(SIGNOFF_OUT)/mbist || status=1; \
	python3 scripts/measure.py --def $(BUILD)/d2d_link/6_final/d2d_link.def --netlist $(LINK_NETLIST) || status=1; \
	python3 scripts/check_floorplan.py --top-def $(BUILD)/d2d_top/7_eco/d2d_top.def || status=1; \
	python3 scripts/measure.py --def $(BUILD)/d2d_top/7_eco/d2d_top.def --netlist $(TOP_NETLIST) \
	  --lef $(BUILD)/d2d_link/6_final/d2d_link.lef --partition d2d_link || status=1; \
	python3 scripts/hold_chains.py --def $(BUILD)/d2d_link/6_final/d2d_link.def --netlist $(LINK_NETLIST) \
	  --lef $(KIT_LEFS) $(d2d_link_MACRO_LEFS) --max-hold-cells 3000 --pending signoff/pending > $(SIGNOFF_OUT)/hold_link.txt || status=1; \
	cat $(SIGNOFF_OUT)/hold_link.txt; \
	python3 scripts/hold_chains.py --def $(BUILD)/d2d_top/7_eco/d2d_top.def --netlist $(TOP_NETLIST) \
	  --lef $(KIT_LEFS) $(d2d_top_MACRO_LEFS) --partition-def $(BUILD)/d2d_link/6_final/d2d_link.def \
	  --max-hold-cells 8000 --max-die-placed 335000 --pending signoff/pending > $(SIGNOFF_OUT)/hold_top.txt || status=1; \
	cat $(SIGNOFF_OUT)/hold_top.txt; \
	python3 scripts/flat_timing.py --top-netlist $(TOP_NETLIST) --partition-netlist $(LINK_NETLIST) \
	  --top-spef $(TOP_SPEF) --partition-spef $(LINK_SPEF) --require-taps --work $(SIGNOFF_OUT)/flat || status=1; \
	echo "make signoff: exit $$status"; exit $$status

.PHONY: signoff
