# ------------------------------------------------------------------------------
# bench3.mk  Copy check of the three-lane bench
# ------------------------------------------------------------------------------

COPY_LIST := tb/copies.toml
COPY_BAD  := build/copy_check_bad

.PHONY: copy-check copy-check-bad

copy-check:
	python3 scripts/check_copies.py --list $(COPY_LIST)

# A copy of the three-lane test list with one unlisted change, one added line
# and one listed change undone must fail on exactly those three faults.
copy-check-bad:
	@rm -rf $(COPY_BAD)
	@mkdir -p $(COPY_BAD)
	@cp tb/dser3_tests.svh $(COPY_BAD)/dser3_tests.svh
	@patch -s $(COPY_BAD)/dser3_tests.svh tests/cases/copy_check_bad/dser3_tests.patch
	@python3 scripts/check_copies.py --list $(COPY_LIST) --use tb/dser3_tests.svh=$(COPY_BAD)/dser3_tests.svh \
		> $(COPY_BAD)/check.log; \
	status=$$?; cat $(COPY_BAD)/check.log; \
	if [ $$status -eq 1 ] && grep -q 'dser3_tests.svh: line 660 (original line 660) changed, not a listed change' $(COPY_BAD)/check.log \
		&& grep -q 'dser3_tests.svh: line 673 added before original line 673' $(COPY_BAD)/check.log \
		&& grep -q 'dser3_tests.svh: listed change found on 0 lines, expected on 1' $(COPY_BAD)/check.log \
		&& grep -q 'dser3_tests.svh against tb/dser_tests.svh: .*: 3 faults: FAIL$$' $(COPY_BAD)/check.log; then \
		echo "copy check: the bad copy failed on its three faults as it must"; \
	else \
		echo "copy check: the bad copy was not failed on its three faults (exit $$status)"; exit 1; \
	fi
