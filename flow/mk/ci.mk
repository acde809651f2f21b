# The CI gate, the test command of the README
.PHONY: ci
ci: doc-check lint image-check model-test test-host tb-capture tb-capture-fail tb-reset tb-unit tb-top-short tb-top-search tb-icarus tb-mem-short synth pack pins-check mutations

# Planted faults: every row of tests/mutations.csv must make its check fail.
.PHONY: mutations
mutations:
	python3 tools/mutate.py run --workdir $(BUILD)/mutants
