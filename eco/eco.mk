# Release 1.3 to 1.5 sources and synthesis

# Release 1.3 patches the frozen files, and each later release patches the
# copies of the release before it where it has them, so each revision names
# the folder that its patches start from
ECO_BUILD  := $(BUILD)/eco
ECO_SRC    := $(ECO_BUILD)/src
ECO_BASE   :=
ECO2_BUILD := $(BUILD)/eco2
ECO2_SRC   := $(ECO2_BUILD)/src
ECO2_BASE  := $(ECO_SRC)/
ECO3_BUILD := $(BUILD)/eco3
ECO3_SRC   := $(ECO3_BUILD)/src
ECO3_BASE  := $(ECO2_SRC)/

# Pair each changed file with its patch
ECO_PATCH_rtl/reg_file.sv   := eco/reg_file.patch
ECO_PATCH_tb/grouper_tb.sv  := eco/grouper_tb.patch
ECO2_PATCH_rtl/reg_file.sv  := eco/reg_file_1_4.patch
ECO2_PATCH_tb/grouper_tb.sv := eco/grouper_tb_1_4.patch
ECO3_PATCH_rtl/reg_file.sv   := eco/reg_file_1_5.patch
ECO3_PATCH_rtl/integrator.sv := eco/integrator_1_5.patch
ECO3_PATCH_rtl/grouper.sv    := eco/grouper_1_5.patch
ECO3_PATCH_tb/grouper_tb.sv  := eco/grouper_tb_1_5.patch
ECO3_BASE_rtl/integrator.sv  :=
ECO3_BASE_rtl/grouper.sv     :=
ECO_ORIGINALS  := rtl/reg_file.sv tb/grouper_tb.sv
ECO3_ORIGINALS := $(ECO_ORIGINALS) rtl/integrator.sv rtl/grouper.sv
ECO_SOURCES    := $(addprefix $(ECO_SRC)/,$(ECO_ORIGINALS))
ECO2_SOURCES   := $(addprefix $(ECO2_SRC)/,$(ECO_ORIGINALS))
ECO3_SOURCES   := $(addprefix $(ECO3_SRC)/,$(ECO3_ORIGINALS))

.PHONY: eco-sources synth-eco eco2-sources synth-eco2 eco3-sources synth-eco3
eco-sources: $(ECO_SOURCES)
eco2-sources: $(ECO2_SOURCES)
eco3-sources: $(ECO3_SOURCES)

# eco_patch(revision, file): the revision's patch of file on a copy of the
# file as the revision starts from it (<revision>_BASE_<file> where a file
# starts elsewhere than the revision's other files). The patch must name its own file
# alone and apply exactly as written. GNU patch still exits 0 after moving a
# hunk to another line, so a hunk that needed an offset or fuzz is failed here.
eco_base = $(if $(filter undefined,$(origin $(1)_BASE_$(2))),$($(1)_BASE),$($(1)_BASE_$(2)))

define eco_patch
$($(1)_SRC)/$(2): $(call eco_base,$(1),$(2))$(2) $($(1)_PATCH_$(2)) eco/eco.mk
	@echo "eco: $($(1)_PATCH_$(2)) on a copy of $(call eco_base,$(1),$(2))$(2)"
	@rm -f $$@
	@mkdir -p $$(dir $$@) $($(1)_BUILD)/logs
	@if [ "$$$$(grep '^+++ ' $($(1)_PATCH_$(2)) | cut -d ' ' -f 2 | cut -f 1 | sort -u)" != "b/$(2)" ]; then \
	    echo "eco: $($(1)_PATCH_$(2)) must change $(2) and nothing else"; exit 1; fi
	@cp $(call eco_base,$(1),$(2))$(2) $$@
	@patch -d $($(1)_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $($(1)_PATCH_$(2)) > $($(1)_BUILD)/logs/$$(notdir $$@).patch.log 2>&1; status=$$$$?; \
	    cat $($(1)_BUILD)/logs/$$(notdir $$@).patch.log; \
	    if [ $$$$status -ne 0 ] || grep -q -i "offset\|fuzz\|reversed\|hunk.*failed" $($(1)_BUILD)/logs/$$(notdir $$@).patch.log; then \
	        echo "eco: $($(1)_PATCH_$(2)) does not apply cleanly to $(call eco_base,$(1),$(2))$(2)"; rm -f $$@; exit 1; fi
	@if cmp -s $(call eco_base,$(1),$(2))$(2) $$@; then echo "eco: $($(1)_PATCH_$(2)) left $(call eco_base,$(1),$(2))$(2) unchanged"; rm -f $$@; exit 1; fi
endef
$(foreach revision,ECO ECO2,$(foreach original,$(ECO_ORIGINALS),$(eval $(call eco_patch,$(revision),$(original)))))
$(foreach original,$(ECO3_ORIGINALS),$(eval $(call eco_patch,ECO3,$(original))))

# eco_synthesis(revision): synthesis of the revised top, with the top's
# sources, constraints and settings and the revision's register file, keyed
# on the content of its inputs
define eco_synthesis
$(1)_TOP         := $$(GROUPER_TOP)
$(1)_RTL          = $$(foreach file,$$(GROUPER_RTL),$$(if $$(filter $$(file),$$($(1)_PATCHED_RTL)),$$($(1)_SRC)/$$(file),$$(file)))
$(1)_SDC          = $$(or $$($(1)_SYNTH_SDC),$$(GROUPER_SDC))
$(1)_SYNTH_LIBS   = $$(GROUPER_SYNTH_LIBS)
$(1)_SYNTH_LEFS   = $$(GROUPER_SYNTH_LEFS)
$(1)_KEEP_MODULES = $$(GROUPER_KEEP_MODULES)
$(1)_BLACKBOXES   = $$(GROUPER_BLACKBOXES)

$$($(1)_BUILD)/keys/synth.key: $$(addprefix $$($(1)_SRC)/,$$($(1)_PATCHED_RTL)) FORCE
	@$$(STAGE_KEY) $$@ --files $$($(1)_RTL) $$(GROUPER_SDC_FILES) tools/synth.tcl \
	    --text "libs $$(SLOW_LIBS)" --text "dont_use $$(SYNTH_DONT_USE)" --text "threads $$(SYNTH_THREADS)" \
	    --text "blackboxes $$($(1)_BLACKBOXES)" --text "sdc $$($(1)_SDC) $$($(1)_SYNTH_ENV)"

$$($(1)_BUILD)/synth.done: $$($(1)_BUILD)/keys/synth.key
	@rm -f $$@
	$$(call synthesize,$(1))
	@touch $$@
endef
ECO_PATCHED_RTL  := rtl/reg_file.sv
ECO2_PATCHED_RTL := rtl/reg_file.sv
ECO3_PATCHED_RTL := rtl/reg_file.sv rtl/integrator.sv rtl/grouper.sv

# Release 1.5's new logic must meet the 150 MHz grade, so its synthesis
# takes the functional mode's constraints at that grade
ECO3_SYNTH_SDC := constraints/grouper/func.sdc
ECO3_SYNTH_ENV  = $(call grade_env,150)
$(eval $(call eco_synthesis,ECO))
$(eval $(call eco_synthesis,ECO2))
$(eval $(call eco_synthesis,ECO3))

synth-eco: $(ECO_BUILD)/synth.done
synth-eco2: $(ECO2_BUILD)/synth.done
synth-eco3: $(ECO3_BUILD)/synth.done
