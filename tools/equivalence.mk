# Equivalence of the placed netlist and the RTL with eqcheck, read after tools/flow.mk

EQUIVALENCE = RTL_FILES="$(RTL_FILES)" EQ_DATABASE=$(ORFS_RESULTS)/3_place.odb \
	SYNTH_STAGES=$(BUILD)/synth/stages EQ_DIR=$(REPO)/build/eq $(REPO)/tools/equivalence.sh

.PHONY: equivalence equivalence-bad

equivalence: $(ORFS_RESULTS)/3_place.odb $(SRAM_LIBS)
	$(EQUIVALENCE)

# It must fail by the difference that eqcheck finds, not by an error of its own.
equivalence-bad: $(ORFS_RESULTS)/3_place.odb $(SRAM_LIBS)
	$(EQUIVALENCE) --bad; test $$? -eq 1
