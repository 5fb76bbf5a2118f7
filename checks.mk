# checks run by CI and by hand: model, generated cases, bench, flow to detailed routing

.DEFAULT_GOAL := all

CI_OUT = build/ci
BENCH_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci model-test cases cases-check bench-signoff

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

ci: model-test cases-check bench-signoff assert-bad place early check-floorplan check-floorplan-bad route route-check route-check-bad equiv-route equiv-bad xcheck xcheck-bad scan-flush scan-flush-bad
