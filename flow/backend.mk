# Katabatic-CIR: stages after placement (included by the Makefile)

BACKEND_SETTINGS := flow/backend_settings.tcl $(SETTINGS) flow/common.tcl

.PHONY: scan cts route final eco eco2 backend
backend: eco

# Scan stitching
SCAN := $(BUILD)/scan
scan: $(SCAN)/$(TOP).odb

$(SCAN)/inputs.sha256: $(PLACE)/$(TOP).odb $(CONSTRAINTS) flow/scan.tcl $(BACKEND_SETTINGS) FORCE
	$(stamp)

$(SCAN)/$(TOP).odb: $(SCAN)/inputs.sha256
	$(call run,STAGE_OUT=$(@D) PLACE_ODB=$(PLACE)/$(TOP).odb SDC=$(FUNC_SDC) $(OPENROAD) flow/scan.tcl,scan)

# Clock trees, then timing repair on them
CTS := $(BUILD)/cts
cts: $(CTS)/$(TOP).odb

$(CTS)/tree.sha256: $(SCAN)/$(TOP).odb $(CONSTRAINTS) flow/cts.tcl $(BACKEND_SETTINGS) FORCE
	$(stamp)

$(CTS)/tree.odb: $(CTS)/tree.sha256
	$(call run,STAGE_OUT=$(@D) CTS_STEP=tree CTS_IN=$(SCAN)/$(TOP).odb SDC=$(FUNC_SDC) $(OPENROAD) flow/cts.tcl,tree)

$(CTS)/inputs.sha256: $(CTS)/tree.odb $(CONSTRAINTS) flow/cts.tcl $(BACKEND_SETTINGS) FORCE
	$(stamp)

$(CTS)/$(TOP).odb: $(CTS)/inputs.sha256
	$(call run,STAGE_OUT=$(@D) CTS_STEP=repair CTS_IN=$(CTS)/tree.odb SDC=$(FUNC_SDC) $(OPENROAD) flow/cts.tcl,repair)

# Global route with antenna repair, then detailed route
ROUTE := $(BUILD)/route
route: $(ROUTE)/$(TOP).odb

$(ROUTE)/global.sha256: $(CTS)/$(TOP).odb $(CONSTRAINTS) flow/route.tcl $(BACKEND_SETTINGS) FORCE
	$(stamp)

$(ROUTE)/global.odb: $(ROUTE)/global.sha256
	$(call run,STAGE_OUT=$(@D) ROUTE_STEP=global ROUTE_IN=$(CTS)/$(TOP).odb SDC=$(FUNC_SDC) $(OPENROAD) flow/route.tcl,global)

$(ROUTE)/inputs.sha256: $(ROUTE)/global.odb $(CONSTRAINTS) flow/route.tcl $(BACKEND_SETTINGS) FORCE
	$(stamp)

$(ROUTE)/$(TOP).odb: $(ROUTE)/inputs.sha256
	$(call run,STAGE_OUT=$(@D) ROUTE_STEP=detailed ROUTE_IN=$(ROUTE)/global.odb SDC=$(FUNC_SDC) $(OPENROAD) flow/route.tcl,detailed)

# Fill, final database, DEF and GDS
FINAL := $(BUILD)/final
final: $(FINAL)/$(TOP).gds

$(FINAL)/inputs.sha256: $(ROUTE)/$(TOP).odb $(CONSTRAINTS) flow/finish.tcl flow/stream.py flow/layout_picture.py $(BACKEND_SETTINGS) FORCE
	$(stamp)

$(FINAL)/$(TOP).gds: $(FINAL)/inputs.sha256
	$(call run,STAGE_OUT=$(@D) ROUTED_ODB=$(ROUTE)/$(TOP).odb SDC=$(FUNC_SDC) $(OPENROAD) flow/finish.tcl,finish)
	$(call run,$(KLAYOUT) -zz -r flow/stream.py -rd design=$(@D)/$(TOP).def -rd lefs=$(@D)/$(TOP).lefs -rd out=$@,stream)
	$(call run,$(KLAYOUT) -zz -r flow/layout_picture.py -rd gds=$@ -rd image=$(@D)/$(TOP).png,picture)

# ECO on the routed database, written over the final database and GDS
ECO := $(BUILD)/eco
eco: $(ECO)/done

# The ECO writes over the final database and GDS, so its stamp takes the final
# stage's stamp in their place, and the ECO does not run again on its own result.
$(ECO)/inputs.sha256: $(FINAL)/inputs.sha256 $(CONSTRAINTS) flow/eco.tcl flow/stream.py $(BACKEND_SETTINGS) FORCE
	$(stamp)

$(ECO)/done: $(ECO)/inputs.sha256 | $(FINAL)/$(TOP).gds
	$(call run,STAGE_OUT=$(@D) FINAL_OUT=$(FINAL) ECO_STEP=extract SDC=$(FUNC_SDC) $(OPENROAD) flow/eco.tcl,extract)
	$(call run,STAGE_OUT=$(@D) FINAL_OUT=$(FINAL) ECO_STEP=repair SDC=$(FUNC_SDC) $(OPENROAD) flow/eco.tcl,eco)
	$(call run,$(KLAYOUT) -zz -r flow/stream.py -rd design=$(FINAL)/$(TOP).def -rd lefs=$(FINAL)/$(TOP).lefs -rd out=$(FINAL)/$(TOP).gds,stream)
	$(call run,$(KLAYOUT) -zz -r flow/layout_picture.py -rd gds=$(FINAL)/$(TOP).gds -rd image=$(FINAL)/$(TOP).png,picture)
	@touch $@

# Second ECO round, on sign-off's own extraction of the first round's database:
# the nominal extraction of the first round reads the slow corner optimistic,
# since sign-off adds via resistance and maximum RC.
ECO2 := $(BUILD)/eco2
eco2: $(ECO2)/done

$(ECO2)/done: $(ECO)/done
	@rm -rf $(@D); mkdir -p $(@D)
	$(call run,signoff run signoff/$(TOP).toml --only parasitics --out $(@D)/signoff,parasitics)
	$(call run,STAGE_OUT=$(@D) FINAL_OUT=$(FINAL) ECO_STEP=repair ECO_PARASITICS=$(@D)/signoff/parasitics SDC=$(FUNC_SDC) $(OPENROAD) flow/eco.tcl,eco)
	$(call run,$(KLAYOUT) -zz -r flow/stream.py -rd design=$(FINAL)/$(TOP).def -rd lefs=$(FINAL)/$(TOP).lefs -rd out=$(FINAL)/$(TOP).gds,stream)
	$(call run,$(KLAYOUT) -zz -r flow/layout_picture.py -rd gds=$(FINAL)/$(TOP).gds -rd image=$(FINAL)/$(TOP).png,picture)
	@touch $@
