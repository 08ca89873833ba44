# STRICT ANTENNA DECK
# The kit's deck takes any diffusion on a gate's net as protection, even where only a higher metal joins
# it. The copy made here at run time protects a layer's ratio only once diffusion is joined through that
# layer or a lower one. The copy stays in the build folder and reads its rule values from the kit.
ANTENNA_DIR = $(BUILD)/antenna
ANTENNA_DECKS = $(KIT_KLAYOUT)/tech/drc/rule_decks
ANTENNA_THREADS = 4
# A ratio up to 220 against the limit of 200 may stand (signoff help closing, section ihp-sg13g2).
ANTENNA_TOLERANCE = 200:220
ANTENNA_EDITS = 's/area(d) > 0.16 ? 1 : 0/0/' \
    's/{ var =>/{ "d" => diode, var =>/' \
    's/area(\#{var})/area(d) > 0.16 ? 0 : &/' \
    "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|"

# A folder that holds only a linked GDS has no stage keys, and make would try to rebuild the whole
# layout there, so the GDS is a prerequisite only where the flow wrote its key.
ANTENNA_GDS = $(BUILD)/final.gds

.PHONY: antenna-strict

# DECK COPY
# Every edit must change the deck, because a kit update that moves one of these lines would leave a
# copy that is no stricter than the original.
$(ANTENNA_DIR)/antenna_strict.drc: $(ANTENNA_DECKS)/antenna.drc flow/antenna.mk
	@mkdir -p $(@D)
	@set --; for edit in $(ANTENNA_EDITS); do \
	    sed -n "$${edit}p" $< | grep -q . || { echo "$<: the edit $$edit matches nothing" >&2; exit 1; }; \
	    set -- "$$@" -e "$$edit"; \
	done; \
	sed "$$@" $< > $@.new && mv $@.new $@

# DECK RUN
# The deck reads a relative report path from the layout's folder, and klayout still exits with 0 when it
# cannot write the report there. Paths are therefore absolute, and the summary fails on a missing report.
antenna-strict: $(ANTENNA_DIR)/antenna_strict.drc $(if $(wildcard $(BUILD)/gds.key),$(ANTENNA_GDS))
	@test -f $(ANTENNA_GDS) || { echo "$(ANTENNA_GDS) is missing, run make gds first" >&2; exit 1; }
	rm -f $(ANTENNA_DIR)/antenna_strict.lyrdb
	$(KLAYOUT) -b -r $< -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(TOP) -rd threads=$(ANTENNA_THREADS) \
	    -rd report=$(abspath $(ANTENNA_DIR)/antenna_strict.lyrdb) > $(ANTENNA_DIR)/antenna_strict.log 2>&1
	$(PYTHON) scripts/antenna_summary.py $(ANTENNA_DIR)/antenna_strict.lyrdb --tolerance $(ANTENNA_TOLERANCE) \
	    --output $(ANTENNA_DIR)/summary.txt
