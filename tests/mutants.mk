# Proof of the packer's surviving mutant

# The mutation check draws a mutant in the first-beat flag of the packer's second emit slot that no run of the bench
# can catch. Two proofs show that it changes nothing. The matcher sends every line as four groups in a row, and with
# that order the packer never fills its second emit slot in the fourth beat of a line, the only case in which the
# mutant's flag differs. Each proof is also run on a broken copy of the RTL, where it must fail.
MUTANT_PROOF_DIR ?= build/mutant-proof
MUTANT_PACKER = rtl/lce_packer.sv:154: u_packer.line_beat[1] stuck at 0 in 'line_beat + 2'(m)'
BROKEN_MATCHER = rtl/lce_cmp_match.sv:167: u_cmp_match.issue_group[0] stuck at 0 in 'end else if (issue_group == 2'd3) begin'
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

# Proof of the restart wait's surviving mutant

# Proof that control mutant 110 of the mutation check, bit 1 of
# u_regs.restart_count inverted at the register's output, changes no
# output: the count then runs through each group of four in another order
# but reaches 39 at the same edge. The registers as written are compared
# with the mutant over any inputs on both clocks, and with a copy whose
# wait ends one cycle early, which must fail
RESTART_PROOF_DIR = build/restart-mutant-proof
restart_mutant = sed -e 's/^module lce_regs (/module lce_regs_mutant (/' \
	-e "s/^      restart_count <= restart_count + 6'd1;/      restart_count <= (restart_count ^ 6'd2) + 6'd1;/" \
	-e "s/^      restart_done <= restart_count == 6'(RESTART_WAIT - 1);/      restart_done <= (restart_count ^ 6'd2) == 6'(RESTART_WAIT - 1);/" \
	rtl/lce_regs.sv
restart_early = sed -e 's/^module lce_regs (/module lce_regs_mutant (/' \
	-e "s/^      restart_done <= restart_count == 6'(RESTART_WAIT - 1);/      restart_done <= restart_count == 6'(RESTART_WAIT - 2);/" \
	rtl/lce_regs.sv

.PHONY: restart-mutant-proof
restart-mutant-proof: rtl/lce_regs.sv rtl/lce_sync.sv tests/formal/restart_miter.sv tests/formal/restart_wait.sby
	@command -v sby >/dev/null || { echo "restart-mutant-proof: sby not found"; exit 1; }
	@rm -rf $(RESTART_PROOF_DIR)
	@for case in mutant:PASS early:FAIL; do \
		name=$${case%%:*}; expected=$${case#*:}; folder=$(RESTART_PROOF_DIR)/$$name; \
		mkdir -p $$folder/formal; \
		cp rtl/lce_sync.sv rtl/lce_regs.sv $$folder/; \
		cp tests/formal/restart_miter.sv $$folder/formal/; \
		cp tests/formal/restart_wait.sby $$folder/; \
		if [ $$name = mutant ]; then $(restart_mutant) > $$folder/lce_regs_mutant.sv; \
		else $(restart_early) > $$folder/lce_regs_mutant.sv; fi; \
		test "$$(diff $$folder/lce_regs.sv $$folder/lce_regs_mutant.sv | grep -c '^>')" -ge 2 || \
			{ echo "restart-mutant-proof: the $$name copy was not written"; exit 1; }; \
	done
	@failed=0; \
	for case in mutant:PASS early:FAIL; do \
		name=$${case%%:*}; expected=$${case#*:}; folder=$(RESTART_PROOF_DIR)/$$name; \
		echo "restart-mutant-proof: registers against the $$name copy, expecting $$expected"; \
		(cd $$folder && sby -f restart_wait.sby > restart_wait.log 2>&1); \
		if grep -q "DONE ($$expected, rc=" $$folder/restart_wait.log; then \
			echo "restart-mutant-proof: the $$name copy ended $$expected, as it should"; \
		else \
			echo "restart-mutant-proof: the $$name copy did not end $$expected, see $$folder/restart_wait.log"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "restart-mutant-proof: $$((2 - failed)) passed, $$failed failed"; \
	test $$failed -eq 0
