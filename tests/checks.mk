.PHONY: fourstate fourstate-selftest

fourstate:
	sh tests/fourstate/run.sh

fourstate-selftest:
	sh tests/fourstate/selftest.sh
