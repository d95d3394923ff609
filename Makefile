# every result is rebuilt from committed files; build/ may be a link to a cache folder

PYTHON ?= python3
THREADS ?= 8

.PHONY: all test cases model bench signoff clean

all: test

include $(wildcard mk/*.mk)

clean:
	rm -rf build/*
