CC = gcc
CFLAGS = -O2 -Wall -Wextra
BUILD = ../build/model
CASES = ../tests/cases

.PHONY: all check cases clean

all: check cases

$(BUILD):
	mkdir -p $@

$(BUILD)/dcs_selftest: dcs_selftest.c dcs_model.c dcs_model.h | $(BUILD)
	$(CC) $(CFLAGS) -o $@ dcs_selftest.c dcs_model.c

$(BUILD)/dcs_cases: dcs_cases.c dcs_model.c dcs_model.h | $(BUILD)
	$(CC) $(CFLAGS) -o $@ dcs_cases.c dcs_model.c

check: $(BUILD)/dcs_selftest
	$(BUILD)/dcs_selftest

cases: check $(BUILD)/dcs_cases
	$(BUILD)/dcs_cases $(CASES)
