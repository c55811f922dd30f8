# CI: the README's test command
CI_STEPS := signoff-design-dds_channel signoff-design-dds_top bench bench-verilator test-bench-spacing test-bench-ring-low test-bench-id test-bench-event test-event-faults test-bench-snapshot test-check-macro-power signoff-function signoff-mutants signoff-coverage formal-timeline test-formal-timeline ci-channel equiv-channel signoff-early check-targets
HELP_TARGETS += ci

.PHONY: ci
ci:
	bash scripts/run_steps.sh $(CI_STEPS)
