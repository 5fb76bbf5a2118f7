# checks run by CI and by hand: model, generated cases, bench, flow to detailed routing

.DEFAULT_GOAL := all

CI_OUT = build/ci
BENCH_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci model-test cases cases-check bench-signoff bench-signoff-eco

model-test:
	python3 model/test_model.py

# the bench's data files are generated from the model and committed with their generator
cases:
	python3 tests/cases/gen_cases.py

cases-check:
	@mkdir -p $(CI_OUT)/cases
	python3 tests/cases/gen_cases.py --out $(CI_OUT)/cases
	for f in $(CI_OUT)/cases/*.hex; do cmp $$f tests/cases/$$(basename $$f) || exit 1; done

bench-signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out $(CI_OUT)/function

# the same checks on the output FIFO ECO's patched RTL and bench (eco/README.rst); the ECO's
# layout stage runs in make signoff alone
bench-signoff-eco: eco-sources
	$(SIGNOFF) run signoff/ftdmx_eco.toml --only $(BENCH_CHECKS) --out $(CI_OUT)/function_eco

ci: model-test cases-check bench-signoff eco-model-test bench-signoff-eco eco-two-lanes eco-two-lanes-bad eco-assert-bad assert-bad place early check-floorplan check-floorplan-bad route route-check route-check-bad views-sdc-check-bad equiv-route equiv-bad xcheck xcheck-bad scan-flush scan-flush-bad
