# Every document must render without a warning
DOC_TOP := $(filter-out doc/spec/%.rst doc/interface/%.rst,$(sort $(wildcard doc/*.rst)))

.PHONY: doc-check
doc-check:
	@status=0; for file in $(DOC_TOP); do \
	  python3 -m docutils --halt=warning $$file /dev/null || { echo "doc-check: $$file"; status=1; }; \
	done; exit $$status
