# Katabatic-CIR: stages after placement (included by the Makefile)

BACKEND_SETTINGS := flow/backend_settings.tcl $(SETTINGS) flow/common.tcl

.PHONY: scan cts route final eco backend
backend: eco

# Scan stitching
SCAN := $(BUILD)/scan
scan: $(SCAN)/$(TOP).odb

$(SCAN)/inputs.sha256: $(PLACE)/$(TOP).odb $(CONSTRAINTS) flow/scan.tcl $(BACKEND_SETTINGS) FORCE
	$(stamp)

$(SCAN)/$(TOP).odb: $(SCAN)/inputs.sha256
	$(call run,STAGE_OUT=$(@D) PLACE_ODB=$(PLACE)/$(TOP).odb SDC=$(FUNC_SDC) $(OPENROAD) flow/scan.tcl,scan)

# Clock trees and repair
CTS := $(BUILD)/cts
cts: $(CTS)/$(TOP).odb

$(CTS)/inputs.sha256: $(SCAN)/$(TOP).odb $(CONSTRAINTS) flow/cts.tcl $(BACKEND_SETTINGS) FORCE
	$(stamp)

$(CTS)/$(TOP).odb: $(CTS)/inputs.sha256
	$(call run,STAGE_OUT=$(@D) SCAN_ODB=$(SCAN)/$(TOP).odb SDC=$(FUNC_SDC) SHIFT_SDC=constraints/shift.sdc $(OPENROAD) flow/cts.tcl,cts)

# Global route, antennas and detailed route
ROUTE := $(BUILD)/route
route: $(ROUTE)/$(TOP).odb

$(ROUTE)/inputs.sha256: $(CTS)/$(TOP).odb $(CONSTRAINTS) flow/route.tcl $(BACKEND_SETTINGS) FORCE
	$(stamp)

$(ROUTE)/$(TOP).odb: $(ROUTE)/inputs.sha256
	$(call run,STAGE_OUT=$(@D) CTS_ODB=$(CTS)/$(TOP).odb SDC=$(FUNC_SDC) $(OPENROAD) flow/route.tcl,route)

# Fill, final database, DEF and GDS
FINAL := $(BUILD)/final
final: $(FINAL)/$(TOP).gds

$(FINAL)/inputs.sha256: $(ROUTE)/$(TOP).odb $(CONSTRAINTS) flow/finish.tcl flow/stream.py flow/picture.py $(BACKEND_SETTINGS) FORCE
	$(stamp)

$(FINAL)/$(TOP).gds: $(FINAL)/inputs.sha256
	$(call run,STAGE_OUT=$(@D) ROUTED_ODB=$(ROUTE)/$(TOP).odb SDC=$(FUNC_SDC) $(OPENROAD) flow/finish.tcl,finish)
	$(call run,$(KLAYOUT) -zz -r flow/stream.py -rd design=$(@D)/$(TOP).def -rd lefs=$(@D)/$(TOP).lefs -rd out=$@,stream)
	$(call run,$(KLAYOUT) -zz -r flow/picture.py -rd design=$(@D)/$(TOP).def -rd lefs=$(@D)/$(TOP).lefs -rd image=$(@D)/$(TOP).png,picture)

# ECO on the routed database, written over the final database and GDS
ECO := $(BUILD)/eco
eco: $(ECO)/done

$(ECO)/inputs.sha256: $(FINAL)/$(TOP).gds $(CONSTRAINTS) flow/eco.tcl flow/stream.py $(BACKEND_SETTINGS) FORCE
	$(stamp)

$(ECO)/done: $(ECO)/inputs.sha256
	$(call run,STAGE_OUT=$(@D) FINAL_OUT=$(FINAL) SDC=$(FUNC_SDC) $(OPENROAD) flow/eco.tcl,eco)
	$(call run,$(KLAYOUT) -zz -r flow/stream.py -rd design=$(FINAL)/$(TOP).def -rd lefs=$(FINAL)/$(TOP).lefs -rd out=$(FINAL)/$(TOP).gds,stream)
	@touch $@
