# Equivalence proofs of surviving mutants

PROOFS_DIR := $(BUILD)/proofs
PROOF_COPIES := $(PROOFS_DIR)/copies
CLEAN_DIRS += $(PROOFS_DIR)

.PHONY: proofs proofs_broken proof_capture proof_check_slot proof_valid_slot \
	proof_capture_broken proof_check_slot_broken proof_valid_slot_broken

proofs: proof_capture proof_check_slot proof_valid_slot

proofs_broken: proof_capture_broken proof_check_slot_broken proof_valid_slot_broken

# Mutant 3: the read data capture of bank 0's high half also loads on a write
proof_capture:
	$(PYTHON) tests/proofs/mutate.py capture_on_write --out $(PROOF_COPIES)/capture_on_write
	sby -f -d $(PROOFS_DIR)/ring_bank_survivor tests/proofs/ring_bank.sby survivor

# The capture loads on writes alone, which the proof must refuse
proof_capture_broken:
	$(PYTHON) tests/proofs/mutate.py capture_on_write_only --out $(PROOF_COPIES)/capture_on_write_only
	sby -f -d $(PROOFS_DIR)/ring_bank_broken tests/proofs/ring_bank.sby broken

# Mutant 28: check_slot cleared in every idle cycle
proof_check_slot:
	$(PYTHON) tests/proofs/mutate.py check_slot_idle --out $(PROOF_COPIES)/check_slot_idle
	sby -f -d $(PROOFS_DIR)/sts_map_survivor tests/proofs/sts_map.sby survivor

# reading set in every idle cycle, which the proof must refuse and which changes
# an output, as a search over the outputs alone shows
proof_check_slot_broken:
	$(PYTHON) tests/proofs/mutate.py reading_idle --out $(PROOF_COPIES)/reading_idle
	sby -f -d $(PROOFS_DIR)/sts_map_broken tests/proofs/sts_map.sby broken
	sby -f -d $(PROOFS_DIR)/sts_map_broken_outputs tests/proofs/sts_map.sby broken_outputs

# Mutant 12: bit 1 of the source slot inverted in the range test of decoded_valid
valid_slot_proof = yosys -q -l $(PROOFS_DIR)/$(1).log -p 'read_slang --top address_generator \
	--top address_generator_mutant rtl/grooming_pkg.sv $(PROOF_COPIES)/$(1)/address_generator.sv \
	$(PROOF_COPIES)/$(1)/address_generator_mutant.sv; script tests/proofs/address_generator.ys'

proof_valid_slot:
	$(PYTHON) tests/proofs/mutate.py valid_slot_bit1 --out $(PROOF_COPIES)/valid_slot_bit1
	$(call valid_slot_proof,valid_slot_bit1)
	grep "Equivalence successfully proven" $(PROOFS_DIR)/valid_slot_bit1.log

# bit 2 of that field inverted instead, which changes decoded_valid
proof_valid_slot_broken:
	$(PYTHON) tests/proofs/mutate.py valid_slot_bit2 --out $(PROOF_COPIES)/valid_slot_bit2
	if $(call valid_slot_proof,valid_slot_bit2); then echo "make: the proof passed a broken copy" >&2; exit 1; fi
	grep "Unproven .*decoded_valid" $(PROOFS_DIR)/valid_slot_bit2.log
