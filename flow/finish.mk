# Seal ring and density fill of roc_chip

KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FINISH_BUILD ?= build/finish
FINAL_GDS ?= $(RESULTS)/6_final.gds
FINISHED_GDS ?= $(RESULTS)/roc_chip_final.gds
OUTLINE ?= $(RESULTS)/outline.txt

# Draw the kit's seal ring over the whole die, whose corners are on the first
# line of the outline
$(FINISH_BUILD)/sealring.gds: $(OUTLINE)
	mkdir -p $(@D)
	width=$$(awk 'NR == 1 {printf "%.3f", $$3 - $$1}' $<); \
	height=$$(awk 'NR == 1 {printf "%.3f", $$4 - $$2}' $<); \
	echo "sealring: $$width x $$height um"; \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz \
	  -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$width -rd height=$$height -rd output=$(abspath $@) > $(FINISH_BUILD)/sealring.log 2>&1
	test -s $@

# Add the seal ring and the fill to the routed chip
$(FINISHED_GDS): $(FINAL_GDS) $(FINISH_BUILD)/sealring.gds flow/scripts/finish_gds.py
	$(PYTHON_EXE) flow/scripts/finish_gds.py --seal $(FINISH_BUILD)/sealring.gds \
	  --threads $(NUM_CORES) $< $@ | tee $(FINISH_BUILD)/finish_gds.log

.PHONY: finish-gds
finish-gds: $(FINISHED_GDS)
