# Revision B sources and ECO

REVB_BUILD := build/revb
REVB_PATCHES := eco/revb_rtl.patch
# 8 threads, as in every recorded revision B run; a detailed route repeats exactly only at one thread count
REVB_THREADS ?= 8
REVB_START := $(FLOW_BUILD)/final/allium_rxd.odb
REVB_START_NETLIST := $(FLOW_BUILD)/final/allium_rxd.v
REVB_LIBERTY = \
	$(foreach flavour,L R SL,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)VT_SS_nldm_2*.lib.gz)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)VT_SS_nldm_220123.lib) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
REVB_OPENROAD = FLOW_BUILD=$(REVB_BUILD) REVB_THREADS=$(REVB_THREADS) $(OPENROAD) -no_init -exit
# A lock file shared by every route on one machine keeps to one detailed route at a time
REVB_LOCK ?= $(REVB_BUILD)/route.lock

.PHONY: revb-rtl revb-views revb-synth revb-patch revb-eco revb-route revb-gds revb

# copy the frozen base's sources and apply each patch exactly, without fuzz
revb-rtl: $(REVB_PATCHES)
	rm -rf $(REVB_BUILD)/rtl $(REVB_BUILD)/tb $(REVB_BUILD)/model $(REVB_BUILD)/tests $(REVB_BUILD)/design.json
	mkdir -p $(REVB_BUILD)/tests
	cp -r rtl tb model $(REVB_BUILD)/
	cp -r tests/cases $(REVB_BUILD)/tests/
	cp design.json $(REVB_BUILD)/
	@for patch_file in $(REVB_PATCHES); do \
		echo "revb-rtl: applying $$patch_file"; \
		if ! patch -d $(REVB_BUILD) -p1 -F0 -N -s --batch --no-backup-if-mismatch < $$patch_file; then \
			echo "revb-rtl: $$patch_file does not apply"; exit 1; \
		fi; \
	done
	@echo "revb-rtl: revision B sources in $(REVB_BUILD)"

# hand-off views of the ECO's final database, by the base revision's rules
revb-views: $(REVB_BUILD)/views/allium_rxd.gds
$(eval $(call handoff_views,$(REVB_BUILD)))

revb-synth: $(REVB_BUILD)/synth.v
$(REVB_START_NETLIST): $(REVB_START) ;
revb-patch: $(REVB_BUILD)/patch.tcl
revb-eco: $(REVB_BUILD)/eco.odb
revb-route: $(REVB_BUILD)/final/allium_rxd.odb
revb-gds: $(REVB_BUILD)/final/allium_rxd.gds
revb: revb-gds

# Synthesize the patched sources with the base's script
$(REVB_BUILD)/synth.v: $(REVB_PATCHES) flow/synth.tcl $(RTL_FILES)
	$(MAKE) revb-rtl
	@mkdir -p $(REVB_BUILD)/logs
	$(call revb_stage,synth,FLOW_BUILD=$(REVB_BUILD) RTL_FILES="$$(ls $(REVB_BUILD)/rtl/*.sv | sort | tr '\n' ' ')" \
		DESKEW_DEPTH=$(DESKEW_DEPTH) $(YOSYS) -c flow/synth.tcl)

# Compare every register input of the routed base with revision B's, and write the changed cones
$(REVB_BUILD)/patch.tcl: flow/revb_cones.py $(REVB_BUILD)/synth.v $(REVB_START_NETLIST)
	$(call revb_stage,patch,python3 flow/revb_cones.py $(REVB_START_NETLIST) $(REVB_BUILD)/synth.v \
		--liberty $(REVB_LIBERTY) --inserted 'scan_out*' --tcl $(REVB_BUILD)/patch.tcl)

# Edit, place, hang, stitch and repair the patch, then route it globally
$(REVB_BUILD)/eco.odb: flow/revb_eco.tcl flow/route_retry.tcl $(FLOW_COMMON) flow/scan_trace.tcl $(REVB_BUILD)/patch.tcl $(REVB_START)
	$(call revb_stage,eco,REVB_START=$(REVB_START) REVB_PATCH=$(REVB_BUILD)/patch.tcl $(REVB_OPENROAD) flow/revb_eco.tcl)

# Route the changed nets in detail and fill; the router loads the whole layout, so it takes the machine's lock
# REVB_DETAILED_ROUTE=0 fills and writes the layout without the detailed route.
REVB_DETAILED_ROUTE ?= 1
# Each attempt is a session of its own (flow/eco_route.sh); REVB_ROUTE_ATTEMPTS bounds them.
REVB_ROUTE_ATTEMPTS ?= 4
$(REVB_BUILD)/final/allium_rxd.odb: flow/eco_route.sh flow/eco_route.tcl flow/revb_final.tcl flow/final_write.tcl flow/route_retry.tcl flow/route_flavour.tcl flow/repair_state.tcl flow/extract.tcl $(FLOW_COMMON) $(REVB_BUILD)/eco.odb
	$(call revb_stage,route,{ $(if $(filter 1,$(REVB_DETAILED_ROUTE)),flock $(REVB_LOCK) env \
		ECO_ROUTE_IN=$(REVB_BUILD)/eco.odb ECO_ROUTE_OUT=$(REVB_BUILD)/eco_routed.odb ECO_ROUTE_REPORT=revb_route \
		ECO_ROUTE_THREADS=$(REVB_THREADS) FLOW_BUILD=$(REVB_BUILD) flow/eco_route.sh $(REVB_ROUTE_ATTEMPTS) \
		$(OPENROAD) -no_init -exit &&) \
		env REVB_DETAILED_ROUTE=$(REVB_DETAILED_ROUTE) $(REVB_OPENROAD) flow/revb_final.tcl; })

$(REVB_BUILD)/final/allium_rxd.gds: flow/gds.sh $(REVB_BUILD)/final/allium_rxd.odb
	$(call revb_stage,gds,FLOW_BUILD=$(REVB_BUILD) flow/gds.sh)

# Run one revision B step, keeping its log
define revb_stage
	@mkdir -p $(REVB_BUILD)/logs
	@echo "revb: $(1) started"
	@start=$$(date +%s); \
	if $(2) > $(REVB_BUILD)/logs/$(1).log 2>&1; then \
		echo "revb: $(1) finished in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -20 $(REVB_BUILD)/logs/$(1).log; echo "revb: $(1) failed, see $(REVB_BUILD)/logs/$(1).log"; exit 1; \
	fi
endef

# Draw revision B's final layout with the ECO's cells in red
.PHONY: revb-picture
revb-picture: $(REVB_BUILD)/final/allium_rxd.odb
	PICTURE_ODB=$(REVB_BUILD)/final/allium_rxd.odb PICTURE_PNG=$(REVB_BUILD)/reports/revb_layout.png \
		$(OPENROAD) -python -no_init -exit flow/revb_picture.py
