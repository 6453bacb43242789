# Two more draws of DRC windows on each revision's GDS
# The sign-off's DRC reads sampled windows of the layout, so two more seeds widen what it sees.
DRC_SEEDS = 5 6
DRC_SEED_OUT = build/drc_seeds

.PHONY: drc-seeds

drc-seeds:
	@mkdir -p $(DRC_SEED_OUT); status=0; \
	for seed in $(DRC_SEEDS); do for config in nechako nechako_revb; do \
		out=$(DRC_SEED_OUT)/$$config-seed$$seed; \
		signoff run signoff/$$config.toml --only drc --seed $$seed --out $$out > $$out.log 2>&1 || status=1; \
		echo "$$config seed $$seed: $$(grep -E '^(PASS|FAIL) +drc' $$out.log) $$(tail -1 $$out.log)"; \
	done; done; \
	exit $$status
