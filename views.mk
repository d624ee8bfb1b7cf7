VIEWS_OUT ?= $(BUILD)/views
VIEW_MODES = func shift capture mbist

LINK_FINAL = $(BUILD)/d2d_link/6_final
TOP_FINAL = $(BUILD)/d2d_top/7_eco
LINK_VIEWS = $(VIEWS_OUT)/d2d_link
TOP_VIEWS = $(VIEWS_OUT)/d2d_top
VIEWS_WORK = $(VIEWS_OUT)/work

LINK_SOURCES = $(addprefix $(LINK_FINAL)/d2d_link,.odb .def .v .gds .lef _ss.lib _tt.lib _ff.lib)
TOP_SOURCES = $(addprefix $(TOP_FINAL)/d2d_top,.odb .def .v .gds)

# The views follow the content of the final layouts, not the stages' rules,
# so that make views never lays a level out again to write them. A level
# whose final layout is missing is laid out first.
LINK_MISSING = $(if $(filter-out $(wildcard $(LINK_SOURCES)),$(LINK_SOURCES)),d2d_link-final $(LINK_FINAL)/d2d_link.lef d2d_link-views)
TOP_MISSING = $(if $(filter-out $(wildcard $(TOP_SOURCES)),$(TOP_SOURCES)),d2d_top-eco)

define source_sum
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

$(VIEWS_WORK)/d2d_link.sum: FORCE | $(LINK_MISSING)
	$(call source_sum,$(LINK_SOURCES))

$(VIEWS_WORK)/d2d_top.sum: FORCE $(VIEWS_WORK)/d2d_link.sum | $(TOP_MISSING)
	$(call source_sum,$(TOP_SOURCES) $(LINK_SOURCES))

# partition, mostly copies of its final stage
LINK_COPIES = $(addprefix $(LINK_VIEWS)/d2d_link,.gds .lef .v _ss.lib _tt.lib _ff.lib)

$(LINK_COPIES): $(LINK_VIEWS)/%: $(VIEWS_WORK)/d2d_link.sum
	@mkdir -p $(@D)
	cp $(LINK_FINAL)/$* $@

$(LINK_VIEWS)/d2d_link_%.spef: $(VIEWS_WORK)/d2d_link.sum flow/lib/handoff.tcl $(FLOW_LIBRARY)
	@mkdir -p $(VIEWS_WORK)
	$(call run_logged,$(d2d_link_CORNER_ENV) CORNERS=$(view_corner_$*) VIEW_CORNER=$* STAGE_INPUT=$(LINK_FINAL)/d2d_link.odb STAGE_DIR=$(VIEWS_WORK)/d2d_link VIEW_DIR=$(@D) $(LAYOUT) flow/lib/handoff.tcl,$(VIEWS_WORK)/d2d_link_$*.log)

LINK_SDCS = $(foreach mode,$(VIEW_MODES),$(LINK_VIEWS)/d2d_link_$(mode).sdc)

$(LINK_SDCS) &: $(VIEWS_WORK)/d2d_link.sum flow/lib/handoff.tcl $(FLOW_LIBRARY) $(wildcard constraints/d2d_link/*.sdc)
	@mkdir -p $(VIEWS_WORK)
	$(call run_logged,$(d2d_link_ENV) MODES="$(VIEW_MODES)" CONSTRAINTS_DIR=constraints/d2d_link STAGE_INPUT=$(LINK_FINAL)/d2d_link.odb STAGE_DIR=$(VIEWS_WORK)/d2d_link VIEW_DIR=$(LINK_VIEWS) $(LAYOUT) flow/lib/handoff.tcl,$(VIEWS_WORK)/d2d_link_modes.log)

# top, whose blocks are the partition's views
$(TOP_VIEWS)/d2d_top.gds $(TOP_VIEWS)/d2d_top.v: $(TOP_VIEWS)/%: $(VIEWS_WORK)/d2d_top.sum
	@mkdir -p $(@D)
	cp $(TOP_FINAL)/$* $@

$(TOP_VIEWS)/d2d_top_%.lib $(TOP_VIEWS)/d2d_top_%.spef: $(VIEWS_WORK)/d2d_top.sum flow/lib/handoff.tcl $(FLOW_LIBRARY) $(wildcard constraints/d2d_top/*.sdc)
	@mkdir -p $(VIEWS_WORK)
	$(call run_logged,$(d2d_top_CORNER_ENV) CORNERS=$(view_corner_$*) VIEW_CORNER=$* LIBERTY_FILE=$(TOP_VIEWS)/d2d_top_$*.lib STAGE_INPUT=$(TOP_FINAL)/d2d_top.odb STAGE_DIR=$(VIEWS_WORK)/d2d_top VIEW_DIR=$(@D) $(LAYOUT) flow/lib/handoff.tcl,$(VIEWS_WORK)/d2d_top_$*.log)

TOP_SDCS = $(foreach mode,$(VIEW_MODES),$(TOP_VIEWS)/d2d_top_$(mode).sdc)

$(TOP_SDCS) $(VIEWS_WORK)/d2d_top/merged.lef &: $(VIEWS_WORK)/d2d_top.sum flow/lib/handoff.tcl $(FLOW_LIBRARY) $(wildcard constraints/d2d_top/*.sdc)
	@mkdir -p $(VIEWS_WORK)/d2d_top
	$(call run_logged,$(d2d_top_ENV) MODES="$(VIEW_MODES)" CONSTRAINTS_DIR=constraints/d2d_top ABSTRACT_FILE=$(VIEWS_WORK)/d2d_top/merged.lef STAGE_INPUT=$(TOP_FINAL)/d2d_top.odb STAGE_DIR=$(VIEWS_WORK)/d2d_top VIEW_DIR=$(TOP_VIEWS) $(LAYOUT) flow/lib/handoff.tcl,$(VIEWS_WORK)/d2d_top_modes.log)

# The abstract's obstructions merge over the pin rows of every edge, as the
# partition's do, so the same script opens them.
$(TOP_VIEWS)/d2d_top.lef: $(VIEWS_WORK)/d2d_top/merged.lef flow/lib/abstract.py
	$(call run_logged,python3 flow/lib/abstract.py --lef $< --def $(TOP_FINAL)/d2d_top.def --tech-lef $(TECH_LEF) --edge M5:south --edge M5:north --edge M6:west --edge M6:east --out $@,$(VIEWS_WORK)/d2d_top_abstract.log)

# pin order and the scan and memory-test maps of both levels
$(LINK_VIEWS)/d2d_link_pins.csv: $(VIEWS_WORK)/d2d_link.sum scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py --def $(LINK_FINAL)/d2d_link.def --out $@

$(TOP_VIEWS)/d2d_top_pins.csv: $(VIEWS_WORK)/d2d_top.sum scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py --def $(TOP_FINAL)/d2d_top.def --out $@

$(LINK_VIEWS)/d2d_link_scan.csv: $(VIEWS_WORK)/d2d_link.sum scripts/scan_map.py
	@mkdir -p $(@D)
	python3 scripts/scan_map.py --netlist $(LINK_FINAL)/d2d_link.v --top d2d_link --out $@

$(TOP_VIEWS)/d2d_top_scan.csv: $(VIEWS_WORK)/d2d_top.sum scripts/scan_map.py
	@mkdir -p $(@D)
	python3 scripts/scan_map.py --netlist $(TOP_FINAL)/d2d_top.v --netlist $(LINK_FINAL)/d2d_link.v --top d2d_top --out $@

$(LINK_VIEWS)/d2d_link_mbist.csv: $(VIEWS_WORK)/d2d_link.sum scripts/mbist_map.py
	@mkdir -p $(@D)
	python3 scripts/mbist_map.py --partition-def $(LINK_FINAL)/d2d_link.def --macro-lef $(MACRO_LEF) --out $@

$(TOP_VIEWS)/d2d_top_mbist.csv: $(VIEWS_WORK)/d2d_top.sum scripts/mbist_map.py
	@mkdir -p $(@D)
	python3 scripts/mbist_map.py --partition-def $(LINK_FINAL)/d2d_link.def --top-def $(TOP_FINAL)/d2d_top.def --macro-lef $(MACRO_LEF) --out $@

LINK_HANDOFF = $(LINK_COPIES) $(foreach corner,ss tt ff,$(LINK_VIEWS)/d2d_link_$(corner).spef) $(LINK_SDCS) \
  $(addprefix $(LINK_VIEWS)/d2d_link_,pins.csv scan.csv mbist.csv)
TOP_HANDOFF = $(addprefix $(TOP_VIEWS)/d2d_top,.gds .v .lef) \
  $(foreach corner,ss tt ff,$(TOP_VIEWS)/d2d_top_$(corner).lib $(TOP_VIEWS)/d2d_top_$(corner).spef) $(TOP_SDCS) \
  $(addprefix $(TOP_VIEWS)/d2d_top_,pins.csv scan.csv mbist.csv)

views: $(LINK_HANDOFF) $(TOP_HANDOFF)

# the pin rules on both levels' tables, and in CI on the placed partition
check-pins: $(LINK_VIEWS)/d2d_link_pins.csv $(TOP_VIEWS)/d2d_top_pins.csv
	python3 scripts/check_pins.py --partition $(LINK_VIEWS)/d2d_link_pins.csv --top $(TOP_VIEWS)/d2d_top_pins.csv

ci-pins: d2d_link-place
	python3 scripts/check_pins.py --partition $(BUILD)/d2d_link/3_place/d2d_link.def

.PHONY: views check-pins ci-pins
