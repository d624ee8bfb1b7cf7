# the whole sign-off: both levels rebuilt to GDS, the command at each level,
# then the project's own checks; it runs outside CI
SIGNOFF_OUT = $(BUILD)/signoff-all
TOP_NETLIST = $(BUILD)/d2d_top/7_eco/d2d_top.v
LINK_NETLIST = $(BUILD)/d2d_link/6_final/d2d_link.v
LINK_SPEF = $(BUILD)/signoff/d2d_link/parasitics/SS.spef
TOP_SPEF = $(BUILD)/signoff/d2d_top/parasitics/SS.spef
MACRO_MODEL = tb/models/fakeram_256x128.sv

signoff: final d2d_link-views d2d_top-eco
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	signoff run signoff/d2d_link.toml -D build=$(BUILD) -j $(NUM_THREADS) || status=1; \
	signoff run signoff/d2d_top.toml -D build=$(BUILD) -j $(NUM_THREADS) || status=1; \
	python3 scripts/scan_shift.py --netlist $(LINK_NETLIST) --top d2d_link --map $(BUILD)/d2d_link/scan_map.tsv \
	  --other-map $(BUILD)/d2d_top/scan_map.tsv --model $(MACRO_MODEL) --work $(SIGNOFF_OUT)/scan_link || status=1; \
	python3 scripts/scan_shift.py --netlist $(TOP_NETLIST) --netlist $(LINK_NETLIST) --top d2d_top \
	  --map $(BUILD)/d2d_top/scan_map.tsv --partition-map $(BUILD)/d2d_link/scan_map.tsv --model $(MACRO_MODEL) --work $(SIGNOFF_OUT)/scan_top || status=1; \
	python3 scripts/reset_xsim.py --top d2d_link --netlist $(LINK_NETLIST) --model $(MACRO_MODEL) --work $(SIGNOFF_OUT)/reset_link || status=1; \
	python3 scripts/reset_xsim.py --top d2d_top --netlist $(TOP_NETLIST) --netlist $(LINK_NETLIST) --model $(MACRO_MODEL) --model tb/models/clock_gate_cell.sv --work $(SIGNOFF_OUT)/reset_top || status=1; \
	python3 scripts/netlist_mbist.py --netlist $(TOP_NETLIST) --netlist $(LINK_NETLIST) --work $(SIGNOFF_OUT)/mbist || status=1; \
	python3 scripts/measure.py --def $(BUILD)/d2d_link/6_final/d2d_link.def --netlist $(LINK_NETLIST) || status=1; \
	python3 scripts/measure.py --def $(BUILD)/d2d_top/7_eco/d2d_top.def --netlist $(TOP_NETLIST) \
	  --lef $(BUILD)/d2d_link/6_final/d2d_link.lef --partition d2d_link || status=1; \
	python3 scripts/flat_timing.py --top-netlist $(TOP_NETLIST) --partition-netlist $(LINK_NETLIST) \
	  --top-spef $(TOP_SPEF) --partition-spef $(LINK_SPEF) --work $(SIGNOFF_OUT)/flat || status=1; \
	exit $$status

.PHONY: signoff
