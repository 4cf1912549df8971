# ------------------------------------------------------------------
# eco.mk    Release 1.1 change, built on the release 1.0 top
# ------------------------------------------------------------------

# The change is kept as patches to the release 1.0 sources. They are
# applied to a copy under build/, from which the changed design is
# synthesized and tested, and the routed release 1.0 top is changed by
# eco/dropped_clear.tcl to match it.
ECO_WORK    = build/eco
ECO_SOURCE  = $(ECO_WORK)/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_READY   = $(ECO_SOURCE)/.ready

.PHONY: eco-source eco-synth eco-final

eco-source: $(ECO_READY)

# ------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------

# design.json of the copy names the patched RTL and bench, keeps every
# other path of the project's own, and adds the bench runs and test data
# that eco/bench.json lists.
$(ECO_READY): $(call stamp,eco-source,$(ECO_PATCHES) eco/bench.json design.json $(wildcard rtl/*/*.sv) $(wildcard tb/*.sv))
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for file in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$file; done
	python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); \
	  local = lambda path: sys.argv[1] + "/" + path if path.split("/")[0] in ("rtl", "tb") else path; \
	  design["files"] = [local(path) for path in design["files"]]; \
	  design["bench"]["files"] = [local(path) for path in design["bench"]["files"]]; \
	  extra = json.load(open("eco/bench.json")); \
	  [design["bench"][key].extend(extra[key]) for key in extra]; \
	  json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(ECO_SOURCE)
	touch $@

# ------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------

# The reference netlist of the change, against which sign-off proves the
# changed layout. It is synthesized as the release's top was, with the
# same settings and the same partition abstract.
ECO_SYNTH_WORK    = $(ECO_WORK)/synth
ECO_SYNTH_RESULTS = $(ECO_SYNTH_WORK)/results/ihp-sg13g2/pxi_top/$(FLOW_VARIANT)
ECO_TOP_RTL       = $(addprefix $(ECO_SOURCE)/,$(wildcard rtl/common/*_pkg.sv) \
                      $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/top/*.sv))

eco-synth: $(ECO_SYNTH_RESULTS)/1_2_yosys.v

$(ECO_SYNTH_RESULTS)/1_2_yosys.v: $(ECO_READY) $(PLATFORM_READY) $(TOP_ABSTRACT_STAMP) \
    $(call stamp,eco-synth,$(ECO_PATCHES) constraints/pxi_top.sdc,$(TOP_CONFIG),$(TOP_HEADER)|Synthesis) \
    | $(TOP_WORK)/floorplan/floorplan.mk
	$(top_need_abstract)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_SYNTH_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	  FLOORPLAN_DIR=$(TOP_WORK)/floorplan CHANNEL_ABSTRACT=$(CHANNEL_ABSTRACT) \
	  CHANNEL_GDS=$(CHANNEL_RESULTS)/6_final.gds TOP_RTL="$(ECO_TOP_RTL)" \
	  do-yosys-canonicalize do-yosys

# ------------------------------------------------------------------
# Change of the routed top
# ------------------------------------------------------------------

# The start is the release's final top database. The changed top is a
# flow variant of its own, finished and streamed as the others are.
ECO_VARIANT = $(FLOW_VARIANT)_clear
ECO_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/pxi_top/$(ECO_VARIANT)
ECO_ORFS    = $(TOP_ORFS) FLOW_VARIANT=$(ECO_VARIANT)

eco-final: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/5_route.odb: $(TOP_FINAL_RESULTS)/6_final.odb \
    $(call stamp,top-$(ECO_VARIANT),eco/dropped_clear.tcl eco/extract.tcl flow/common/antenna_margin.tcl scripts/antenna_ratios.py,$(TOP_CONFIG),Detailed route and fill)
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_FINAL_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_clear_in.odb
	cp $(TOP_FINAL_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_clear_in.sdc
	cp $(TOP_FINAL_RESULTS)/6_final.spef $(ECO_RESULTS)/6_0_clear_in.spef
	$(ECO_ORFS) run RUN_SCRIPT=eco/dropped_clear.tcl RUN_LOG_NAME_STEM=5_5_clear

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-finish

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(CHANNEL_RESULTS)/6_final.gds
	$(ECO_ORFS) do-gds

# ------------------------------------------------------------------
# Timing views of the changed top
# ------------------------------------------------------------------

# As for the release's top, one corner a session, slow first
ECO_ABSTRACT_DIR = $(TOP_WORK)/abstract/$(ECO_VARIANT)

.PHONY: eco-abstract
eco-abstract: $(ECO_ABSTRACT_DIR)/pxi_top.lef \
              $(foreach corner,$(CHANNEL_CORNERS),$(ECO_ABSTRACT_DIR)/pxi_top_$(corner).lib)

$(ECO_ABSTRACT_DIR)/pxi_top_%.lib: $(ECO_RESULTS)/6_final.odb \
    $(call stamp,top-abstract-view-$(ECO_VARIANT),flow/common/abstract_sdc.tcl constraints/pxi_top.sdc \
      flow/common/abstract_antenna.py,$(TOP_CONFIG),Timing views)
	mkdir -p $(ECO_ABSTRACT_DIR)
	$(ECO_ORFS) run RUN_SCRIPT=flow/common/abstract_sdc.tcl RUN_LOG_NAME_STEM=abstract_sdc_$* \
	  CORNERS=$* ABSTRACT_FROM=6_final ABSTRACT_SOURCE=6_9_abstract_$*
	$(ECO_ORFS) do-generate_abstract CORNERS=$* ABSTRACT_SOURCE=6_9_abstract_$*
	cp $(ECO_RESULTS)/pxi_top_$*.lib $@
	openroad -exit -no_init -no_splash -python flow/common/abstract_antenna.py \
	  $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/pxi_top.lef $(ECO_ABSTRACT_DIR)/pxi_top.lef

$(ECO_ABSTRACT_DIR)/pxi_top_typ.lib:  $(ECO_ABSTRACT_DIR)/pxi_top_slow.lib
$(ECO_ABSTRACT_DIR)/pxi_top_fast.lib: $(ECO_ABSTRACT_DIR)/pxi_top_typ.lib
$(ECO_ABSTRACT_DIR)/pxi_top.lef:      $(ECO_ABSTRACT_DIR)/pxi_top_slow.lib

# ------------------------------------------------------------------
# Sign-off and own checks of the changed top
# ------------------------------------------------------------------

.PHONY: signoff-eco eco-checks

signoff-eco: eco-source eco-synth eco-final channel-abstract
	signoff run signoff/pxi_top_eco.toml $(SIGNOFF_FLAGS)

# The project's own checks on the changed top, with the patched RTL and
# the change's sign-off extraction and IR drop
eco-checks:
	status=0; \
	scripts/read_latency.sh $(ECO_SOURCE) || status=1; \
	$(PYTHON_EXE) scripts/check_withdrawn_macro.py $(CHANNEL_RESULTS) $(TOP_RESULTS) $(TOP_FINAL_RESULTS) $(ECO_RESULTS) || status=1; \
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(ECO_RESULTS)/6_final.gds || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_TOP_RESULTS=$(ECO_RESULTS) CHECK_TOP_NAME=pxi_top_eco \
	  CHECK_RTL_ROOT=$(ECO_SOURCE) CHECK_WORK=build/own_checks_eco || status=1; \
	exit $$status
