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
