# Equivalence of the laid-out netlists and the RTL with eqcheck, read after tools/flow.mk

EQUIVALENCE = RTL_FILES="$(RTL_FILES)" SYNTH_STAGES=$(BUILD)/synth/stages EQ_DIR=$(EQ_WORK) EQ_VIEWS=$(BUILD)/views \
	$(REPO)/tools/equivalence.sh
FINAL_DATABASE := $(ORFS_RESULTS)/6_final.odb

.PHONY: equivalence equivalence-bad equivalence-registers equivalence-registers-bad

equivalence: $(ORFS_RESULTS)/3_place.odb $(SRAM_LIBS)
	EQ_DATABASE=$(ORFS_RESULTS)/3_place.odb $(EQUIVALENCE)

# It must fail by the difference that eqcheck finds, not by an error of its own.
equivalence-bad: $(ORFS_RESULTS)/3_place.odb $(SRAM_LIBS)
	EQ_DATABASE=$(ORFS_RESULTS)/3_place.odb $(EQUIVALENCE) --bad; test $$? -eq 1

# Each register of the final netlist is proved against its RTL register,
# next state and pins, which settles the multipliers that the sign-off leaves
# to random cycles.
REGISTER_EQUIVALENCE = EQ_DATABASE=$(FINAL_DATABASE) EQ_BUDGET=300 $(EQUIVALENCE) --strict --name registers
BROKEN_REGISTER := u_error.g_port[0].u_multiplier.in_phase_high[20]

equivalence-registers: $(FINAL_DATABASE) $(SRAM_LIBS)
	$(REGISTER_EQUIVALENCE)

# The RTL registers that synthesis dropped leave eqcheck without a trace for a
# fault this deep, so it ends with exit 2 and names the register whose next
# state differs. Either that or exit 1 passes, nothing else.
equivalence-registers-bad: $(FINAL_DATABASE) $(SRAM_LIBS)
	$(REGISTER_EQUIVALENCE) --bad --break-at '$(BROKEN_REGISTER)'; status=$$?; test $$status -eq 1 || \
	{ test $$status -eq 2 && grep -qxF 'equivalence: next state of $(BROKEN_REGISTER) differs' \
	$(EQ_WORK)/registers_bad/verdict.txt; }
