# Checks run by CI on every landing

SIGNOFF ?= signoff
CI_CORES ?= 8

.PHONY: ci ci_function

# Bench, mutants and coverage under the sign-off command, in a folder of their own
ci_function:
	@mkdir -p build
	@$(SIGNOFF) run signoff/tse.toml --only lock,design,bench,mutants,coverage -j $(CI_CORES) --out build/signoff/ci \
	  > build/ci_function.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|SIGNOFF|figures)|note:' build/ci_function.log; \
	  if [ $$status -ne 0 ] || grep -q 'SIGNOFF FAIL' build/ci_function.log; then exit 1; fi

ci: ci_function ci_flow
	@echo "ci: 2 passed, 0 failed"
