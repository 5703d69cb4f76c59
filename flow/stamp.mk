PYTHON ?= python3
BUILD ?= build
STAMPS = $(BUILD)/stamps

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:

# A stage's file takes its stamp as prerequisite. The stamp runs at every make, after the files it
# lists, and is written again only when the content of one of them or the setting text changes, so a
# stage runs again for a change of content and never for a file's date.
# stamp file, input files, setting text
define stamp_rule
$(1): $(2) FORCE
	@$(PYTHON) scripts/stage_stamp.py $$@ --setting '$(3)' -- $(2)
endef

# Constraints as the layout flow and the ECO read them, without SIGNOFF_MODE, one view a revision, so a
# change that only sign-off reads restarts no layout stage.
# design, revision
define sdc_view_rule
$(STAMPS)/sdc/$(1)_$(2).txt: constraints/$(1).sdc scripts/sdc_view.tcl FORCE
	@mkdir -p $$(@D)
	@tclsh scripts/sdc_view.tcl $$< REVISION=$(2) > $$@.$$$$$$$$ || { rm -f $$@.$$$$$$$$; exit 1; }; \
	  if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; fi
endef
$(foreach design,dec_lane daffodil_dec,$(foreach revision,a b,$(eval $(call sdc_view_rule,$(design),$(revision)))))
sdc_view = $(STAMPS)/sdc/$(1)_$(2).txt

# A stage's file is copied whole or not at all, since a make started again after a cut copy would take
# the file as made. Revision B's folders exist only once a file is copied there.
copy = mkdir -p $(dir $(2)) && cp $(1) $(2).part && mv $(2).part $(2)
