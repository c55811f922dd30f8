HELP_TARGETS += sine-table sine-table-check

.PHONY: sine-table sine-table-check
sine-table:
	python3 scripts/gen_sine_lut.py -o rtl/channel/sine_table.sv

sine-table-check:
	python3 scripts/gen_sine_lut.py | diff -u rtl/channel/sine_table.sv -
