# Release 1.3 sources and synthesis

ECO_BUILD := $(BUILD)/eco
ECO_SRC   := $(ECO_BUILD)/src

# Pair each frozen file with its patch
ECO_PATCH_rtl/reg_file.sv   := eco/reg_file.patch
ECO_PATCH_tb/grouper_tb.sv  := eco/grouper_tb.patch
ECO_ORIGINALS := rtl/reg_file.sv tb/grouper_tb.sv
ECO_SOURCES   := $(addprefix $(ECO_SRC)/,$(ECO_ORIGINALS))

.PHONY: eco-sources synth-eco
eco-sources: $(ECO_SOURCES)

# The patch must name its own file alone and apply exactly as written. GNU
# patch still exits 0 after moving a hunk to another line, so a hunk that
# needed an offset or fuzz is failed here.
define eco_patch
$(ECO_SRC)/$(1): $(1) $(ECO_PATCH_$(1)) eco/eco.mk
	@echo "eco: $(ECO_PATCH_$(1)) on a copy of $(1)"
	@rm -f $$@
	@mkdir -p $$(dir $$@) $(ECO_BUILD)/logs
	@if [ "$$$$(grep '^+++ ' $(ECO_PATCH_$(1)) | cut -d ' ' -f 2 | cut -f 1 | sort -u)" != "b/$(1)" ]; then \
	    echo "eco: $(ECO_PATCH_$(1)) must change $(1) and nothing else"; exit 1; fi
	@cp $(1) $$@
	@patch -d $(ECO_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $(ECO_PATCH_$(1)) > $(ECO_BUILD)/logs/$$(notdir $$@).patch.log 2>&1; status=$$$$?; \
	    cat $(ECO_BUILD)/logs/$$(notdir $$@).patch.log; \
	    if [ $$$$status -ne 0 ] || grep -q -i "offset\|fuzz\|reversed\|hunk.*failed" $(ECO_BUILD)/logs/$$(notdir $$@).patch.log; then \
	        echo "eco: $(ECO_PATCH_$(1)) does not apply cleanly to $(1)"; rm -f $$@; exit 1; fi
	@if cmp -s $(1) $$@; then echo "eco: $(ECO_PATCH_$(1)) left $(1) unchanged"; rm -f $$@; exit 1; fi
endef
$(foreach original,$(ECO_ORIGINALS),$(eval $(call eco_patch,$(original))))

# Synthesis of the revised top: the top's sources, constraints and settings
# with the patched register file
ECO_TOP         := $(GROUPER_TOP)
ECO_RTL          = $(patsubst rtl/reg_file.sv,$(ECO_SRC)/rtl/reg_file.sv,$(GROUPER_RTL))
ECO_SDC          = $(GROUPER_SDC)
ECO_SYNTH_LIBS   = $(GROUPER_SYNTH_LIBS)
ECO_SYNTH_LEFS   = $(GROUPER_SYNTH_LEFS)
ECO_KEEP_MODULES = $(GROUPER_KEEP_MODULES)
ECO_BLACKBOXES   = $(GROUPER_BLACKBOXES)

# Key the synthesis on the content of its inputs
$(ECO_BUILD)/keys/synth.key: $(ECO_SRC)/rtl/reg_file.sv FORCE
	@$(STAGE_KEY) $@ --files $(ECO_RTL) $(GROUPER_SDC_FILES) tools/synth.tcl \
	    --text "libs $(SLOW_LIBS)" --text "dont_use $(SYNTH_DONT_USE)" --text "threads $(SYNTH_THREADS)" \
	    --text "blackboxes $(ECO_BLACKBOXES)"

$(ECO_BUILD)/synth.done: $(ECO_BUILD)/keys/synth.key
	@rm -f $@
	$(call synthesize,ECO)
	@touch $@

synth-eco: $(ECO_BUILD)/synth.done
