# HAND-OFF
# The views for chip integration, of the group and of its partition, in one folder with a manifest.

HANDOFF ?= build/handoff
HANDOFF_WORK ?= $(EQ_BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_PARTITION := $(HANDOFF)/subcarrier_eq

EQ_HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/eq_group_$(corner).lib)
EQ_HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/eq_group_$(corner).spef)
EQ_HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/eq_group_$(mode).sdc)
EQ_HANDOFF_VIEWS := $(HANDOFF)/eq_group.gds $(HANDOFF)/eq_group.lef $(EQ_HANDOFF_LIBS) $(HANDOFF)/eq_group.v \
    $(EQ_HANDOFF_SPEFS) $(EQ_HANDOFF_SDCS)

SC_HANDOFF_COPIES := $(foreach view,gds lef v,$(HANDOFF_PARTITION)/subcarrier_eq.$(view)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION)/subcarrier_eq_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_PARTITION)/subcarrier_eq_$(mode).sdc)
SC_HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION)/subcarrier_eq_$(corner).spef)

HANDOFF_FILES := $(EQ_HANDOFF_VIEWS) $(SC_HANDOFF_COPIES) $(SC_HANDOFF_SPEFS)

# From release 1.2 on, each level's spare-cell list joins its views: HANDOFF_SPARES names the partition's list and
# the group's, as the spare stage wrote them from each final database.
HANDOFF_SPARES ?=
ifneq ($(HANDOFF_SPARES),)
HANDOFF_FILES += $(HANDOFF_PARTITION)/subcarrier_eq_spares.txt $(HANDOFF)/eq_group_spares.txt

$(HANDOFF_PARTITION)/subcarrier_eq_spares.txt: $(word 1,$(HANDOFF_SPARES))
	@mkdir -p $(HANDOFF_PARTITION)
	cp $< $@

$(HANDOFF)/eq_group_spares.txt: $(word 2,$(HANDOFF_SPARES))
	@mkdir -p $(HANDOFF)
	cp $< $@
endif

.PHONY: handoff

# The manifest is written on every run, so that it always names the commit in the tree.
handoff: $(HANDOFF_FILES)
	@commit=$$(git rev-parse HEAD) && dirty=$$(git status --porcelain) && \
	{ echo "commit $$commit$${dirty:+-dirty}"; \
	  echo; \
	  printf '%12s  %-64s  %s\n' bytes sha256 file; \
	  for file in $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)); do \
	      sum=$$(sha256sum $(HANDOFF)/$$file) && \
	      printf '%12d  %s  %s\n' $$(stat -c %s $(HANDOFF)/$$file) $${sum%% *} $$file || exit 1; \
	  done; } > $(HANDOFF)/MANIFEST.txt.new
	@mv $(HANDOFF)/MANIFEST.txt.new $(HANDOFF)/MANIFEST.txt
	@echo "handoff: $(words $(HANDOFF_FILES)) views in $(HANDOFF), listed in $(HANDOFF)/MANIFEST.txt"

# GROUP NETLIST AND PARASITICS
# ASAP7 has one set of extraction rules, so the three corners' SPEF files are one extraction of the top's nets.

$(HANDOFF_WORK)/netlist.hash: $(EQ_BUILD)/route.odb content-check
	$(call stamp,$@,$(EQ_BUILD)/route.odb flow/eq_group/netlist.tcl,)

$(HANDOFF_WORK)/eq_group.v $(HANDOFF_WORK)/eq_group.spef &: $(HANDOFF_WORK)/netlist.hash
	$(EQ_LAYOUT_ENV) VIEWS_OUT=$(HANDOFF_WORK) $(call layout,flow/eq_group/netlist.tcl,$(HANDOFF_WORK)/netlist.log)

$(HANDOFF)/eq_group.v: $(HANDOFF_WORK)/eq_group.v
	@mkdir -p $(HANDOFF)
	cp $< $@

# Each corner's SPEF is either the router's one extraction under every corner's name, or, with
# HANDOFF_PARASITICS = signoff, the extraction that sign-off's timing read at that corner.
HANDOFF_PARASITICS ?= layout

ifeq ($(HANDOFF_PARASITICS),signoff)
$(EQ_HANDOFF_SPEFS): $(HANDOFF)/eq_group_%.spef: $(EQ_SIGNOFF)/parasitics/%.spef
	@mkdir -p $(HANDOFF)
	cp $< $@
else
$(EQ_HANDOFF_SPEFS): $(HANDOFF_WORK)/eq_group.spef
	@mkdir -p $(HANDOFF)
	cp $< $@
endif

# GROUP TIMING VIEWS AND ABSTRACT
# One session a corner, each with the partition's view of the same corner. The slow session writes the LEF.

$(HANDOFF_WORK)/views.hash: $(HANDOFF_WORK)/eq_group.spef $(foreach corner,$(HANDOFF_CORNERS),$(SC_VIEWS)/subcarrier_eq_$(corner).lib) content-check
	$(call stamp,$@,$(EQ_BUILD)/route.odb $(HANDOFF_WORK)/eq_group.spef $(EQ_BUILD)/synth/eq_group.sdc $(foreach corner,$(HANDOFF_CORNERS),$(SC_VIEWS)/subcarrier_eq_$(corner).lib) flow/cell_libraries.tcl flow/eq_group/views.tcl,)

$(EQ_HANDOFF_LIBS): $(HANDOFF)/eq_group_%.lib: $(HANDOFF_WORK)/views.hash
	$(EQ_LAYOUT_ENV) SIGNOFF_MODE=func VIEWS_CORNER=$* VIEWS_PARASITICS=$(HANDOFF_WORK)/eq_group.spef VIEWS_OUT=$(HANDOFF) \
	VIEWS_WORK=$(HANDOFF_WORK) $(call layout,flow/eq_group/views.tcl,$(HANDOFF_WORK)/views_$*.log)

$(HANDOFF)/eq_group.lef: $(HANDOFF)/eq_group_SS.lib
	@test -f $@

# GROUP CONSTRAINTS
# Each mode as the timer reads it on the routed group, in a session of its own.

$(HANDOFF_WORK)/modes.hash: $(HANDOFF_WORK)/eq_group.spef $(SC_VIEWS)/subcarrier_eq_SS.lib $(SC_VIEWS)/subcarrier_eq_FF.lib content-check
	$(call stamp,$@,$(EQ_BUILD)/route.odb $(HANDOFF_WORK)/eq_group.spef $(EQ_BUILD)/synth/eq_group.sdc $(SC_VIEWS)/subcarrier_eq_SS.lib $(SC_VIEWS)/subcarrier_eq_FF.lib flow/eq_group/corners.tcl flow/cell_libraries.tcl flow/eq_group/modes.tcl,)

$(EQ_HANDOFF_SDCS): $(HANDOFF)/eq_group_%.sdc: $(HANDOFF_WORK)/modes.hash
	$(EQ_LAYOUT_ENV) SIGNOFF_MODE=$* VIEWS_PARASITICS=$(HANDOFF_WORK)/eq_group.spef VIEWS_OUT=$(HANDOFF) \
	$(call layout,flow/eq_group/modes.tcl,$(HANDOFF_WORK)/modes_$*.log)

# GROUP GDS
# The group's own GDS already holds the partition at its eight placements.

$(HANDOFF)/eq_group.gds: $(EQ_GDS)
	@mkdir -p $(HANDOFF)
	cp $< $@

# PARTITION
# The partition's own hand-off views, with its one SPEF under each corner's name. Synthesis writes the constraints
# beside the netlist, and the rule below tells make so in a clean checkout.

$(SC_BUILD)/synth/subcarrier_eq.sdc: $(SC_BUILD)/synth/subcarrier_eq.v
	@test -f $@

$(SC_HANDOFF_COPIES): $(HANDOFF_PARTITION)/%: $(SC_HANDOFF)/%
	@mkdir -p $(HANDOFF_PARTITION)
	cp $< $@

ifeq ($(HANDOFF_PARASITICS),signoff)
$(SC_HANDOFF_SPEFS): $(HANDOFF_PARTITION)/subcarrier_eq_%.spef: $(SC_SIGNOFF)/parasitics/%.spef
	@mkdir -p $(HANDOFF_PARTITION)
	cp $< $@
else
$(SC_HANDOFF_SPEFS): $(SC_HANDOFF)/subcarrier_eq.spef
	@mkdir -p $(HANDOFF_PARTITION)
	cp $< $@
endif

# STAND-ALONE TIMING
# One timing session a level, mode and corner, reading only the hand-off folder and the kit's libraries, shows that
# the views stand alone. The check fails on a missing view, a view that no session read, a file read from elsewhere,
# and any warning of a session. Sign-off times a corner at a time, and so do the sessions.

HANDOFF_TIMING ?= build/handoff_timing
HANDOFF_SESSIONS := $(foreach level,subcarrier_eq eq_group,$(foreach mode,$(HANDOFF_MODES),\
    $(foreach corner,$(HANDOFF_CORNERS),$(level).$(mode).$(corner))))

.PHONY: handoff-timing handoff-timing-sessions

handoff-timing: handoff
	rm -rf $(HANDOFF_TIMING)
	$(MAKE) --no-print-directory handoff-timing-sessions
	python3 flow/handoff_timing_check.py --handoff $(HANDOFF) --sessions $(HANDOFF_TIMING) --names $(HANDOFF_SESSIONS) \
	    --signoff $(SIGNOFF_OUT) --suffix "$(SIGNOFF_RUN_SUFFIX)" --report $(HANDOFF_TIMING)/summary.txt

handoff-timing-sessions: $(addprefix handoff-timing-,$(HANDOFF_SESSIONS))

handoff-timing-%:
	@mkdir -p $(HANDOFF_TIMING)
	HANDOFF=$(HANDOFF) TIMING_LEVEL=$(word 1,$(subst ., ,$*)) TIMING_MODE=$(word 2,$(subst ., ,$*)) \
	TIMING_CORNER=$(word 3,$(subst ., ,$*)) TIMING_OUT=$(HANDOFF_TIMING)/$* \
	TIMING_MACROS="$(if $(filter subcarrier_eq.%,$*),$(SC_MACROS))" \
	TIMING_HOOK=$(TIMING_SESSION_HOOK) $(call layout,flow/handoff_timing.tcl,$(HANDOFF_TIMING)/$*.log)
	@grep "^handoff-timing: .* setup" $(HANDOFF_TIMING)/$*.log

# The same sessions on a copy of the hand-off folder whose SPEF files are the sign-off runs' own extractions, to
# show how much of the difference from sign-off comes from the extraction. This one reads the sign-off runs.

HANDOFF_EXTRACTION ?= build/handoff_extraction

.PHONY: handoff-timing-extraction

handoff-timing-extraction: handoff
	rm -rf $(HANDOFF_EXTRACTION)
	mkdir -p $(HANDOFF_EXTRACTION)/views/subcarrier_eq
	cp -r $(HANDOFF)/. $(HANDOFF_EXTRACTION)/views/
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(SC_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_EXTRACTION)/views/subcarrier_eq/subcarrier_eq_$$corner.spef && \
	    cp $(EQ_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_EXTRACTION)/views/eq_group_$$corner.spef || exit 1; \
	done
	$(MAKE) --no-print-directory handoff-timing-sessions HANDOFF=$(HANDOFF_EXTRACTION)/views \
	    HANDOFF_TIMING=$(HANDOFF_EXTRACTION)/timing
	python3 flow/handoff_timing_check.py --handoff $(HANDOFF_EXTRACTION)/views --sessions $(HANDOFF_EXTRACTION)/timing \
	    --names $(HANDOFF_SESSIONS) --signoff $(SIGNOFF_OUT) --suffix "$(SIGNOFF_RUN_SUFFIX)" \
	    --report $(HANDOFF_EXTRACTION)/summary.txt
