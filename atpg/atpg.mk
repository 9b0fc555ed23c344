# Pattern generator engine

ATPG_BUILD ?= $(CURDIR)/build/atpg
PYTHON ?= python3

.PHONY: atpg-engine atpg-engine-test

atpg-engine: $(ATPG_BUILD)/libfaultsim.so

$(ATPG_BUILD)/libfaultsim.so: atpg/engine/faultsim.cpp
	mkdir -p $(@D)
	g++ -O2 -std=c++17 -fPIC -shared -fopenmp -Wall -Wextra -o $@ $<

atpg-engine-test: $(ATPG_BUILD)/libfaultsim.so
	ATPG_ENGINE=$(abspath $<) $(PYTHON) atpg/tests/test_engine.py
