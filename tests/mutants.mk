# Proof of the packer's surviving mutant

# The mutation check draws a mutant in the first-beat flag of the packer's second emit slot that no run of the bench
# can catch. Two proofs show that it changes nothing. The matcher sends every line as four groups in a row, and with
# that order the packer never fills its second emit slot in the fourth beat of a line, the only case in which the
# mutant's flag differs. Each proof is also run on a broken copy of the RTL, where it must fail.
MUTANT_PROOF_DIR ?= build/mutant-proof
MUTANT_PACKER = rtl/lce_packer.sv:154: u_packer.line_beat[1] stuck at 0 in 'line_beat + 2'(m)'
BROKEN_MATCHER = rtl/lce_cmp_match.sv:165: u_cmp_match.issue_group[0] stuck at 0 in 'end else if (issue_group == 2'd3) begin'
BROKEN_SIZER = rtl/lce_cmp_size.sv:67: u_cmp_size.packed_beats[2] stuck at 0 in 'packed_beats > 3'(grp_limit) + 3'd1'

.PHONY: mutant-proof

mutant-proof:
	@command -v sby >/dev/null || { echo "mutant-proof: sby not found"; exit 1; }
	@rm -rf $(MUTANT_PROOF_DIR)
	@mkdir -p $(MUTANT_PROOF_DIR)

# Write the mutant and confirm that it changes one line
	python3 scripts/mutate_rtl.py --description "$(MUTANT_PACKER)" --when "m == 1" --out $(MUTANT_PROOF_DIR)/mutant/rtl
	@test "$$(diff rtl/lce_packer.sv $(MUTANT_PROOF_DIR)/mutant/rtl/lce_packer.sv | grep -c '^[<>]')" = 2 || \
		{ echo "mutant-proof: the mutant does not change exactly one line"; exit 1; }

# Lay out the RTL and two broken copies, each with the proof files
	mkdir -p $(MUTANT_PROOF_DIR)/lane
	cp -r rtl $(MUTANT_PROOF_DIR)/lane/rtl
	python3 scripts/mutate_rtl.py --description "$(BROKEN_MATCHER)" --out $(MUTANT_PROOF_DIR)/broken_matcher/rtl
	python3 scripts/mutate_rtl.py --description "$(BROKEN_SIZER)" --out $(MUTANT_PROOF_DIR)/broken_sizer/rtl
	@for folder in lane broken_matcher broken_sizer; do \
		cp -r tests/formal $(MUTANT_PROOF_DIR)/$$folder/formal; \
		cp tests/formal/*.sby $(MUTANT_PROOF_DIR)/$$folder/; \
	done

# Prove both properties on the RTL, and see each fail on its broken copy
	@failed=0; \
	for run in lane:match_order:PASS lane:pack_slot:PASS broken_matcher:match_order:FAIL broken_sizer:pack_slot:FAIL; do \
		folder=$${run%%:*}; rest=$${run#*:}; proof=$${rest%%:*}; expected=$${rest#*:}; \
		echo "mutant-proof: $$proof on $$folder, expecting $$expected"; \
		(cd $(MUTANT_PROOF_DIR)/$$folder && sby -f $$proof.sby > $$proof.log 2>&1); \
		grep -E 'summary: +(failed assertion|successful proof)|DONE' $(MUTANT_PROOF_DIR)/$$folder/$$proof.log | sed 's/^/  /'; \
		if grep -q "DONE ($$expected, rc=" $(MUTANT_PROOF_DIR)/$$folder/$$proof.log; then \
			echo "mutant-proof: $$proof on $$folder ended $$expected, as it should"; \
		else \
			echo "mutant-proof: $$proof on $$folder did not end $$expected, see $(MUTANT_PROOF_DIR)/$$folder/$$proof.log"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "mutant-proof: $$((4 - failed)) passed, $$failed failed"; \
	test $$failed -eq 0
