BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
HANDOFF = $(BUILD)/handoff
HANDOFF_SCRATCH = $(BUILD)/h-handoff
HANDOFF_THREADS ?= 2
HANDOFF_REVISIONS = a b
HANDOFF_CORNERS = slow fast typical
HANDOFF_MODES = func shift
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

# kit libraries of a corner, for every Vt that either level may use
HANDOFF_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_PROCESS.slow = SS
HANDOFF_PROCESS.fast = FF
HANDOFF_PROCESS.typical = TT
HANDOFF_LIB_PARTS = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
handoff_kit_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(HANDOFF_NLDM)/asap7sc7p5t_,$(subst %,$(vt)_$(HANDOFF_PROCESS.$(1)),$(HANDOFF_LIB_PARTS))))
HANDOFF_SRAM_LIBS = $(HANDOFF_NLDM)/fakeram7_128x64.lib $(HANDOFF_NLDM)/fakeram7_64x28.lib
HANDOFF_RCX_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# inputs of each level, under build/LEVEL/REVISION
HANDOFF_LANE_INPUTS = final.odb final.gds final.v dec_lane.lef $(HANDOFF_CORNERS:%=dec_lane_%.lib)
HANDOFF_TOP_INPUTS = final.odb final.gds final.v
handoff_inputs = $(addprefix $(BUILD)/dec_lane/$(1)/,$(HANDOFF_LANE_INPUTS)) $(addprefix $(BUILD)/daffodil_dec/$(1)/,$(HANDOFF_TOP_INPUTS))

# files of each level, under build/handoff/REVISION/LEVEL
handoff_files = $(addprefix $(1),.gds .v .lef $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc))

# runs one openroad session: variables, script, log
handoff_session = $(1) $(HANDOFF_OPENROAD) flow/handoff/$(2) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }

.PHONY: handoff $(HANDOFF_REVISIONS:%=handoff-%)

handoff: $(HANDOFF_REVISIONS:%=handoff-%)

# Every view of a revision is made again when the content of its inputs or of the hand-off scripts changes.
define handoff_revision
handoff-$(1): $(HANDOFF)/$(1)/manifest.txt

$(eval $(call stamp_rule,$(HANDOFF_SCRATCH)/$(1)/inputs.txt,$(call handoff_inputs,$(1)) $(wildcard flow/handoff/*.tcl) constraints/daffodil_dec.sdc constraints/dec_lane.sdc,$(HANDOFF_THREADS) threads))

# layout and netlists
$(HANDOFF)/$(1)/daffodil_dec/daffodil_dec.gds: $(HANDOFF_SCRATCH)/$(1)/inputs.txt
	@mkdir -p $$(@D)
	cp $(BUILD)/daffodil_dec/$(1)/final.gds $$@

$(HANDOFF)/$(1)/daffodil_dec/daffodil_dec.v: $(HANDOFF_SCRATCH)/$(1)/inputs.txt
	@mkdir -p $$(@D)
	cp $(BUILD)/daffodil_dec/$(1)/final.v $$@

$(HANDOFF)/$(1)/dec_lane/dec_lane.gds: $(HANDOFF_SCRATCH)/$(1)/inputs.txt
	@mkdir -p $$(@D)
	cp $(BUILD)/dec_lane/$(1)/final.gds $$@

$(HANDOFF)/$(1)/dec_lane/dec_lane.v: $(HANDOFF_SCRATCH)/$(1)/inputs.txt
	@mkdir -p $$(@D)
	cp $(BUILD)/dec_lane/$(1)/final.v $$@

# lane abstract, as the top was built against it
$(HANDOFF)/$(1)/dec_lane/dec_lane.lef: $(HANDOFF_SCRATCH)/$(1)/inputs.txt
	@mkdir -p $$(@D)
	cp $(BUILD)/dec_lane/$(1)/dec_lane.lef $$@

$(HANDOFF)/$(1)/dec_lane/dec_lane_%.lib: $(HANDOFF_SCRATCH)/$(1)/inputs.txt
	@mkdir -p $$(@D)
	cp $(BUILD)/dec_lane/$(1)/dec_lane_$$*.lib $$@

# top abstract
$(HANDOFF)/$(1)/daffodil_dec/daffodil_dec.lef: $(HANDOFF_SCRATCH)/$(1)/inputs.txt
	@mkdir -p $$(@D)
	$$(call handoff_session,HANDOFF_DB=$(BUILD)/daffodil_dec/$(1)/final.odb HANDOFF_OUTPUT=$$@.tmp,abstract.tcl,$(HANDOFF_SCRATCH)/$(1)/daffodil_dec_lef.log)
	mv $$@.tmp $$@

# parasitics, one session a corner
$(HANDOFF)/$(1)/daffodil_dec/daffodil_dec_%.spef: $(HANDOFF_SCRATCH)/$(1)/inputs.txt
	@mkdir -p $$(@D)
	$$(call handoff_session,HANDOFF_DB=$(BUILD)/daffodil_dec/$(1)/final.odb HANDOFF_CORNER=$$* \
	  HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) HANDOFF_OUTPUT=$$@.tmp,parasitics.tcl,$(HANDOFF_SCRATCH)/$(1)/daffodil_dec_$$*_spef.log)
	mv $$@.tmp $$@

$(HANDOFF)/$(1)/dec_lane/dec_lane_%.spef: $(HANDOFF_SCRATCH)/$(1)/inputs.txt
	@mkdir -p $$(@D)
	$$(call handoff_session,HANDOFF_DB=$(BUILD)/dec_lane/$(1)/final.odb HANDOFF_CORNER=$$* \
	  HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) HANDOFF_OUTPUT=$$@.tmp,parasitics.tcl,$(HANDOFF_SCRATCH)/$(1)/dec_lane_$$*_spef.log)
	mv $$@.tmp $$@

# top timing views, one session a corner, from the flow's constraints as the lane's are
$(HANDOFF)/$(1)/daffodil_dec/daffodil_dec_%.lib: $(HANDOFF)/$(1)/daffodil_dec/daffodil_dec_%.spef \
    $(HANDOFF_SCRATCH)/$(1)/inputs.txt
	$$(call handoff_session,env -u SIGNOFF_MODE REVISION=$(1) HANDOFF_CORNER=$$* \
	  HANDOFF_DB=$(BUILD)/daffodil_dec/$(1)/final.odb HANDOFF_SDC=constraints/daffodil_dec.sdc HANDOFF_SPEF=$$< \
	  HANDOFF_LIBS="$$(call handoff_kit_libs,$$*) $(BUILD)/dec_lane/$(1)/dec_lane_$$*.lib" \
	  HANDOFF_OUTPUT=$$@.tmp,views.tcl,$(HANDOFF_SCRATCH)/$(1)/daffodil_dec_$$*_lib.log)
	mv $$@.tmp $$@

# constraints of each mode, as sign-off reads them
$(HANDOFF)/$(1)/daffodil_dec/daffodil_dec_%.sdc: $(HANDOFF)/$(1)/daffodil_dec/daffodil_dec_slow.spef \
    $(HANDOFF)/$(1)/daffodil_dec/daffodil_dec_fast.spef $(HANDOFF_SCRATCH)/$(1)/inputs.txt
	$$(call handoff_session,SIGNOFF_MODE=$$* REVISION=$(1) HANDOFF_DB=$(BUILD)/daffodil_dec/$(1)/final.odb \
	  HANDOFF_SLOW_LIBS="$$(call handoff_kit_libs,slow) $(BUILD)/dec_lane/$(1)/dec_lane_slow.lib" \
	  HANDOFF_FAST_LIBS="$$(call handoff_kit_libs,fast) $(BUILD)/dec_lane/$(1)/dec_lane_fast.lib" \
	  HANDOFF_SLOW_SPEF=$$(word 1,$$^) HANDOFF_FAST_SPEF=$$(word 2,$$^) \
	  HANDOFF_SDC=constraints/daffodil_dec.sdc HANDOFF_OUTPUT=$$@.tmp,sdc.tcl,$(HANDOFF_SCRATCH)/$(1)/daffodil_dec_$$*_sdc.log)
	mv $$@.tmp $$@

$(HANDOFF)/$(1)/dec_lane/dec_lane_%.sdc: $(HANDOFF)/$(1)/dec_lane/dec_lane_slow.spef \
    $(HANDOFF)/$(1)/dec_lane/dec_lane_fast.spef $(HANDOFF_SCRATCH)/$(1)/inputs.txt
	$$(call handoff_session,SIGNOFF_MODE=$$* REVISION=$(1) HANDOFF_DB=$(BUILD)/dec_lane/$(1)/final.odb \
	  HANDOFF_SLOW_LIBS="$$(call handoff_kit_libs,slow) $(HANDOFF_SRAM_LIBS)" \
	  HANDOFF_FAST_LIBS="$$(call handoff_kit_libs,fast) $(HANDOFF_SRAM_LIBS)" \
	  HANDOFF_SLOW_SPEF=$$(word 1,$$^) HANDOFF_FAST_SPEF=$$(word 2,$$^) \
	  HANDOFF_SDC=constraints/dec_lane.sdc HANDOFF_OUTPUT=$$@.tmp,sdc.tcl,$(HANDOFF_SCRATCH)/$(1)/dec_lane_$$*_sdc.log)
	mv $$@.tmp $$@

# size and sha256 of every file
$(HANDOFF)/$(1)/manifest.txt: $(call handoff_files,$(HANDOFF)/$(1)/daffodil_dec/daffodil_dec) \
    $(call handoff_files,$(HANDOFF)/$(1)/dec_lane/dec_lane)
	cd $(HANDOFF)/$(1) && for file in $$(patsubst $(HANDOFF)/$(1)/%,%,$$^); do \
	  printf '%12d  %s  %s\n' $$$$(stat -c %s $$$$file) $$$$(sha256sum $$$$file | cut -d ' ' -f 1) $$$$file; \
	done > manifest.txt.tmp
	mv $$@.tmp $$@
	cat $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))
