.PHONY: test
test:
	bash scripts/ci_test.sh
