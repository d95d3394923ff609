# config_ready proof: the proof and every cover must pass, and the bad copy must fail on the property itself
FORMAL_BUILD := build/formal
FORMAL_TASKS := prove cover bad

.PHONY: formal

formal:
	rm -rf $(FORMAL_BUILD)
	mkdir -p $(FORMAL_BUILD)
	@for task in $(FORMAL_TASKS); do \
		(cd formal/config_ready && sby -f -d $(CURDIR)/$(FORMAL_BUILD)/$$task config_ready.sby $$task) \
			> $(FORMAL_BUILD)/$$task.log 2>&1; \
		printf '%-6s %s\n' $$task "$$(cat $(FORMAL_BUILD)/$$task/status 2>/dev/null || echo 'no status')"; \
	done
	grep -q '^PASS ' $(FORMAL_BUILD)/prove/status
	grep -q 'successful proof by k-induction' $(FORMAL_BUILD)/prove.log
	grep -q '^PASS ' $(FORMAL_BUILD)/cover/status
	test "$$(grep -c 'summary: *reached cover statement' $(FORMAL_BUILD)/cover.log)" \
		-eq "$$(grep -c ': cover (' formal/config_ready/config_ready_proof.sv)"
	grep -q '^FAIL ' $(FORMAL_BUILD)/bad/status
	grep -q 'failed assertion config_ready_proof.config_ready_when_drained' $(FORMAL_BUILD)/bad.log

# gating proofs: each gated module equals release 1.1's at its ports, every cover is reached, and the bad copy
# fails at a port
GATING_BUILD := build/formal_gating
GATING_PROOFS ?= finish_gating buffer_gating accumulator_gating lane_gating setup_gating

.PHONY: formal-gating

# the setup proof assumes its product registers match, which holds only while these lines equal release 1.1's
GATING_PRODUCTS := ' <= .*\*|assign (width_first|single_width|reciprocal_(low|high)) '

formal-gating:
	rm -rf $(GATING_BUILD)
	mkdir -p $(GATING_BUILD)
	grep -E $(GATING_PRODUCTS) formal/setup_gating/edge_setup_reference.sv > $(GATING_BUILD)/setup_products.txt
	grep -E $(GATING_PRODUCTS) rtl/edge_unit/edge_setup.sv | diff $(GATING_BUILD)/setup_products.txt -
	@failed=0; \
	for proof in $(GATING_PROOFS); do \
		for task in $(FORMAL_TASKS); do \
			start=$$(date +%s); \
			(cd formal/$$proof && sby -f -d $(CURDIR)/$(GATING_BUILD)/$$proof/$$task $$proof.sby $$task) \
				> $(GATING_BUILD)/$$proof-$$task.log 2>&1; \
			printf '%-20s %-6s %-8s %5d s\n' $$proof $$task \
				"$$(cut -d' ' -f1 $(GATING_BUILD)/$$proof/$$task/status 2>/dev/null || echo 'no status')" $$(($$(date +%s) - start)); \
		done; \
		grep -q '^PASS ' $(GATING_BUILD)/$$proof/prove/status \
			&& grep -q 'successful proof by k-induction' $(GATING_BUILD)/$$proof-prove.log \
			&& grep -q '^PASS ' $(GATING_BUILD)/$$proof/cover/status \
			&& ! grep -q 'unreached cover' $(GATING_BUILD)/$$proof-cover.log \
			&& grep -q '^FAIL ' $(GATING_BUILD)/$$proof/bad/status \
			&& grep -q "failed assertion $${proof}_proof\..*same_" $(GATING_BUILD)/$$proof-bad.log \
			|| { echo "$$proof FAIL"; failed=1; }; \
	done; \
	exit $$failed
