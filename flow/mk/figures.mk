# Figures of the requirements from the closed-loop model, each with its run record
FIGURE_BUILD := $(BUILD)/model/figures
FIGURE_SRC := $(sort $(wildcard model/figures/fig_*.cc))
FIGURE_BIN := $(patsubst model/figures/%.cc,$(FIGURE_BUILD)/%,$(FIGURE_SRC))

$(FIGURE_BUILD)/%: model/figures/%.cc model/figures/figure_common.h $(BUILD)/model/libadamello_model.a
	@mkdir -p $(@D)
	g++ $(MODEL_CXXFLAGS) -Imodel/figures $< $(BUILD)/model/libadamello_model.a -o $@

# Every figure runs and writes its record in runs/, and the target fails
# afterwards if any figure missed.
.PHONY: figures figures-build
figures-build: $(FIGURE_BIN)

# The records name the commit of the model sources they were made from.
figures: figures-build
	@tree=$$(git rev-parse --short HEAD 2>/dev/null || echo unknown); \
	if [ -n "$$(git status --porcelain -- model flow/mk/figures.mk tests/cases 2>/dev/null)" ]; then \
	  tree="$$tree with uncommitted changes to the model"; fi; \
	export FIGURE_TREE="$$tree"; \
	missed=""; \
	for f in $(FIGURE_BIN); do \
	  name=$$(basename $$f | sed 's/^fig_//; s/_/-/g'); \
	  echo "== $$name"; \
	  $$f runs/figure-$$name.md || missed="$$missed $$name"; \
	done; \
	if [ -n "$$missed" ]; then echo "figures missed:$$missed" >&2; exit 1; fi
