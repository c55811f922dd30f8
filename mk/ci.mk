# CI: the README's test command
CI_STEPS := bench test-bench-spacing test-bench-ring-low test-bench-id signoff-function signoff-mutants signoff-coverage formal-timeline test-formal-timeline ci-channel equiv-channel signoff-early check-targets
HELP_TARGETS += ci

.PHONY: ci
ci:
	bash scripts/run_steps.sh $(CI_STEPS)
