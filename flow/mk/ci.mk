# The CI gate, the test command of the README
.PHONY: ci
ci: lint model-test tb-unit tb-top-short tb-icarus synth pack pins-check mutations
