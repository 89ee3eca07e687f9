# Katabatic-CIR: stages after placement (included by the Makefile)

BACKEND_SETTINGS := flow/backend_settings.tcl $(SETTINGS) flow/common.tcl

.PHONY: scan cts route final eco eco2 eco3 eco4 clock_eco clock_eco2 backend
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

# Clock ECO on the routed database, ahead of the timing ECO rounds: the spread
# of the flip-flops' clock arrivals and register clock pins with slow edges,
# both read on sign-off's extraction. The ECOs write over the final database
# and GDS, so each stamp takes the stage stamp before it in their place, and no
# ECO runs again on its own result.
CLOCK_ECO := $(BUILD)/clock_eco
clock_eco: $(CLOCK_ECO)/done

$(CLOCK_ECO)/inputs.sha256: $(FINAL)/inputs.sha256 $(CONSTRAINTS) flow/clock_eco.tcl flow/stream.py $(BACKEND_SETTINGS) FORCE
	$(stamp)

$(CLOCK_ECO)/done: $(CLOCK_ECO)/inputs.sha256 | $(FINAL)/$(TOP).gds
	@rm -rf $(@D)/signoff $(@D)/reports
	$(call run,signoff run signoff/$(TOP).toml --only parasitics --out $(@D)/signoff,parasitics)
	$(call run,STAGE_OUT=$(@D) FINAL_OUT=$(FINAL) ECO_PARASITICS=$(@D)/signoff/parasitics SDC=$(FUNC_SDC) $(OPENROAD) flow/clock_eco.tcl,eco)
	$(call run,$(KLAYOUT) -zz -r flow/stream.py -rd design=$(FINAL)/$(TOP).def -rd lefs=$(FINAL)/$(TOP).lefs -rd out=$(FINAL)/$(TOP).gds,stream)
	$(call run,$(KLAYOUT) -zz -r flow/layout_picture.py -rd gds=$(FINAL)/$(TOP).gds -rd image=$(FINAL)/$(TOP).png,picture)
	@touch $@

# Second pass of the clock ECO, on a new extraction of the first pass's
# result. One buffer delays a group of flops by 0.10 to 0.14 ns at slow, and
# in R13 the tree came out 0.42 ns wide before the ECO, so the first pass left
# the earliest flops up to 0.07 ns below its window (0.365 ns of skew on
# sign-off's extraction after the ECO rounds). Flops that are still early get a
# second buffer.
CLOCK_ECO2 := $(BUILD)/clock_eco2
clock_eco2: $(CLOCK_ECO2)/done

$(CLOCK_ECO2)/inputs.sha256: $(CLOCK_ECO)/inputs.sha256 $(CONSTRAINTS) flow/clock_eco.tcl flow/stream.py $(BACKEND_SETTINGS) FORCE
	$(stamp)

$(CLOCK_ECO2)/done: $(CLOCK_ECO2)/inputs.sha256 | $(CLOCK_ECO)/done
	@rm -rf $(@D)/signoff $(@D)/reports
	$(call run,signoff run signoff/$(TOP).toml --only parasitics --out $(@D)/signoff,parasitics)
	$(call run,CLOCK_ECO_PASS=2 STAGE_OUT=$(@D) FINAL_OUT=$(FINAL) ECO_PARASITICS=$(@D)/signoff/parasitics SDC=$(FUNC_SDC) $(OPENROAD) flow/clock_eco.tcl,eco)
	$(call run,$(KLAYOUT) -zz -r flow/stream.py -rd design=$(FINAL)/$(TOP).def -rd lefs=$(FINAL)/$(TOP).lefs -rd out=$(FINAL)/$(TOP).gds,stream)
	$(call run,$(KLAYOUT) -zz -r flow/layout_picture.py -rd gds=$(FINAL)/$(TOP).gds -rd image=$(FINAL)/$(TOP).png,picture)
	@touch $@

# First ECO round on the routed database, on a nominal extraction
ECO := $(BUILD)/eco
eco: $(ECO)/done

$(ECO)/inputs.sha256: $(CLOCK_ECO2)/inputs.sha256 $(CONSTRAINTS) flow/eco.tcl flow/stream.py $(BACKEND_SETTINGS) FORCE
	$(stamp)

$(ECO)/done: $(ECO)/inputs.sha256 | $(CLOCK_ECO2)/done
	$(call run,STAGE_OUT=$(@D) FINAL_OUT=$(FINAL) ECO_STEP=extract SDC=$(FUNC_SDC) $(OPENROAD) flow/eco.tcl,extract)
	$(call run,STAGE_OUT=$(@D) FINAL_OUT=$(FINAL) ECO_STEP=repair SDC=$(FUNC_SDC) $(OPENROAD) flow/eco.tcl,eco)
	$(call run,$(KLAYOUT) -zz -r flow/stream.py -rd design=$(FINAL)/$(TOP).def -rd lefs=$(FINAL)/$(TOP).lefs -rd out=$(FINAL)/$(TOP).gds,stream)
	$(call run,$(KLAYOUT) -zz -r flow/layout_picture.py -rd gds=$(FINAL)/$(TOP).gds -rd image=$(FINAL)/$(TOP).png,picture)
	@touch $@

# Second, third and fourth ECO rounds, each on sign-off's own extraction of the round
# before: the nominal extraction of the first round reads the slow corner
# optimistic, since sign-off adds via resistance and maximum RC. In R8 the
# second round left one endpoint 0.010 ns short. In R13 the third round left
# five endpoints up to 0.061 ns short on sign-off's extraction, where its
# repair had read +0.201 ns before the nets it touched were routed again; a
# fourth round on that extraction met setup (+0.008 ns) in a trial on R13's
# database.
ECO2 := $(BUILD)/eco2
ECO3 := $(BUILD)/eco3
ECO4 := $(BUILD)/eco4
eco2: $(ECO2)/done
eco3: $(ECO3)/done
eco4: $(ECO4)/done

$(ECO2)/done: $(ECO)/done
$(ECO3)/done: $(ECO2)/done
$(ECO4)/done: $(ECO3)/done
#
# Each of these rounds first runs sign-off's extraction with its slack and
# electrical checks. Where both pass, the round repairs nothing and leaves the
# database as it is: a round pushes every path towards the ECO's 0.2 ns margin,
# and the reroute after it can leave a path worse than before (R13's third
# round went from -0.026 to -0.061 ns). A failed extraction stops the build.
$(ECO2)/done $(ECO3)/done $(ECO4)/done:
	@rm -rf $(@D); mkdir -p $(@D)
	@echo "$(@D): sign-off's extraction, slack and electrical checks"; \
	if signoff run signoff/$(TOP).toml --only parasitics,slack,electrical --out $(@D)/signoff > $(@D)/parasitics.log 2>&1; then \
	  touch $(@D)/met; echo "$(@D): sign-off's slack and electrical checks pass, so this round repairs nothing"; \
	elif ! grep -q '^PASS  parasitics' $(@D)/parasitics.log; then \
	  tail -n 30 $(@D)/parasitics.log; echo "$(@D): extraction failed, see $(@D)/parasitics.log"; exit 1; \
	else \
	  grep '^FAIL\|^ *fail' $(@D)/parasitics.log; \
	fi
	$(call run_unless_met,STAGE_OUT=$(@D) FINAL_OUT=$(FINAL) ECO_STEP=repair ECO_PARASITICS=$(@D)/signoff/parasitics SDC=$(FUNC_SDC) $(OPENROAD) flow/eco.tcl,eco)
	$(call run_unless_met,$(KLAYOUT) -zz -r flow/stream.py -rd design=$(FINAL)/$(TOP).def -rd lefs=$(FINAL)/$(TOP).lefs -rd out=$(FINAL)/$(TOP).gds,stream)
	$(call run_unless_met,$(KLAYOUT) -zz -r flow/layout_picture.py -rd gds=$(FINAL)/$(TOP).gds -rd image=$(FINAL)/$(TOP).png,picture)
	@touch $@

# Views for chip integration
# The views are written from the final database after the ECO rounds and from
# sign-off's extraction of it, and sign-off then holds the committed LEF and
# Liberty models to them, so make signoff builds them first.
VIEWS := $(BUILD)/views
STA ?= sta -no_init -exit
VIEW_CORNERS := $(shell awk '/^set corners / {gsub(/[{}]/, ""); for (i = 3; i < NF; i += 2) print $$i "=" $$(i + 1)}' $(SETTINGS))
ifeq ($(VIEW_CORNERS),)
$(error no corners read from $(SETTINGS))
endif
corner_name = $(patsubst $(1)=%,%,$(filter $(1)=%,$(VIEW_CORNERS)))
VIEW_KEYS := $(foreach pair,$(VIEW_CORNERS),$(firstword $(subst =, ,$(pair))))
VIEW_PARASITICS := $(VIEWS)/extraction/signoff/parasitics
VIEW_FILES := $(TOP).lef $(TOP).v $(TOP)_power.v $(TOP).gds $(TOP)_func.sdc $(TOP)_shift.sdc $(TOP)_chains.txt \
  $(foreach key,$(VIEW_KEYS),$(TOP)_$(key).lib $(TOP)_$(key).spef)
.PHONY: views
views: $(VIEWS)/done

# The final database and GDS are hashed into the stamp rather than made
# prerequisites, since the final stage's rules would rebuild them over the ECO.
$(VIEWS)/inputs.sha256: $(BUILD)/$(SIGNOFF_ECO)/done $(CONSTRAINTS) flow/views.tcl $(BACKEND_SETTINGS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(FINAL)/$(TOP).odb $(FINAL)/$(TOP).gds $(filter-out $(BUILD)/$(SIGNOFF_ECO)/done FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi

# Sign-off's extraction, in a folder of its own below the log
$(VIEWS)/extraction/done: $(VIEWS)/inputs.sha256
	@rm -rf $(@D); mkdir -p $(@D)
	$(call run,signoff run signoff/$(TOP).toml --only parasitics --out $(@D)/signoff,parasitics)
	@touch $@

# Timing models are written from a copy of the constraints without
# set_driving_cell and set_load. write_timing_model counts the clock port's
# driver into every arc (58 ps on the fast clock-to-output of cir_tvalid), and
# the top has drivers of its own. The port budgets update timing while the
# loads are set, and the model then added each load again through its tables
# (up to 0.143 ns at slow on R8's CIR outputs).
$(VIEWS)/model/func.sdc: $(VIEWS)/extraction/done
	@rm -rf $(@D); mkdir -p $(@D)
	@cp $(CONSTRAINTS) $(@D)
	@sed -i '/^[[:space:]]*\(set_driving_cell\|set_load\)/d' $(@D)/*
	@if grep -n 'set_driving_cell\|set_load' $(@D)/*; then echo "$(@D): set_driving_cell or set_load left in the model's constraints"; exit 1; fi

$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/model/func.sdc
	$(call run,STAGE_OUT=$(@D) VIEW_STEP=timing VIEW_CORNER=$* FINAL_ODB=$(FINAL)/$(TOP).odb \
	  VIEW_PARASITICS=$(VIEW_PARASITICS) VIEW_SDC=$< $(OPENROAD) flow/views.tcl,timing_$*)

$(VIEWS)/$(TOP)_%.sdc: $(VIEWS)/extraction/done
	$(call run,STAGE_OUT=$(@D) VIEW_STEP=constraints VIEW_MODE=$* FINAL_ODB=$(FINAL)/$(TOP).odb \
	  VIEW_PARASITICS=$(VIEW_PARASITICS) $(OPENROAD) flow/views.tcl,constraints_$*)

$(VIEWS)/$(TOP).lef: $(VIEWS)/inputs.sha256
	$(call run,STAGE_OUT=$(@D) VIEW_STEP=physical FINAL_ODB=$(FINAL)/$(TOP).odb $(OPENROAD) flow/views.tcl,physical)

$(VIEWS)/$(TOP)_%.spef: $(VIEWS)/extraction/done
	cp $(VIEW_PARASITICS)/$(call corner_name,$*).spef $@

$(VIEWS)/$(TOP).gds: $(VIEWS)/inputs.sha256
	cp $(FINAL)/$(TOP).gds $@

# Scan chain order: chain, position from scan_in, flip-flop and clock
$(VIEWS)/$(TOP)_chains.txt: $(VIEWS)/inputs.sha256
	cp $(SCAN)/chains.txt $@

# Each model is then held to the flat timing of the routed block at its corner,
# port by port.
$(VIEWS)/done: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc $(VIEWS)/$(TOP)_chains.txt \
  $(foreach key,$(VIEW_KEYS),$(VIEWS)/$(TOP)_$(key).lib $(VIEWS)/$(TOP)_$(key).spef) scripts/check_views.tcl \
  scripts/compare_views.tcl
	$(call run,CHECK_VIEWS=$(@D) CHECK_CORNERS="$(VIEW_KEYS)" $(STA) scripts/check_views.tcl,check)
	@grep -E '^(PASS|FAIL)|clock-to-output' $(@D)/check.log
	$(call run,COMPARE_VIEWS=$(@D) COMPARE_CORNERS="$(VIEW_KEYS)" COMPARE_OUT=$(@D)/compare $(STA) scripts/compare_views.tcl,compare)
	@grep -E '^FAIL|largest difference' $(@D)/compare.log
	@cd $(@D) && ls -l $(VIEW_FILES)
	@touch $@
