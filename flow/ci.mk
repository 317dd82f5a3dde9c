# Continuous integration

ci:
	bash scripts/ci.sh

.PHONY: ci
