# RELEASE 1.1
# The frozen sources stay as they are, and release 1.1 is built from a patched copy of them.
ECO1_DEFAULT_GOAL := $(.DEFAULT_GOAL)

ECO1_SOURCE := build/eco1/source
ECO1_STAMP := build/eco1/source.sha
ECO1_DONE := build/eco1/source.done
ECO1_FOLDERS := rtl tb model tests
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))

.PHONY: eco1-source eco1-function eco1-force

eco1-source: $(ECO1_DONE)

# CONTENT STAMP
# The hash covers the name and content of every file that is copied or applied, and the stamp is
# rewritten only when it changes, so dates alone never rebuild the copy.
$(ECO1_STAMP): eco1-force
	@mkdir -p $(dir $@)
	@test -n "$(ECO1_PATCHES)" || { echo "eco1: no patches in eco/eco1"; exit 1; }
	@{ find $(ECO1_FOLDERS) -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum; \
	   sha256sum design.json $(ECO1_PATCHES); } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# PATCHED COPY
$(ECO1_DONE): $(ECO1_STAMP)
	rm -rf $(ECO1_SOURCE) $@
	mkdir -p $(ECO1_SOURCE)
	cp -r $(ECO1_FOLDERS) design.json $(ECO1_SOURCE)/
	for patch_file in $(ECO1_PATCHES); do \
	  echo "applying $$patch_file"; \
	  patch -d $(ECO1_SOURCE) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	test -z "$$(find $(ECO1_SOURCE) -name '*.rej' -o -name '*.orig')"
	touch $@

# MODEL AND CASES
# The copy's model writes its cases into the copy's tests/cases, which the patched bench reads.
eco1-function: $(ECO1_DONE)
	$(MAKE) --no-print-directory -C $(ECO1_SOURCE)/model check
	$(MAKE) --no-print-directory -C $(ECO1_SOURCE)/model cases
	python3 eco/eco1/compare_cases.py tests/cases $(ECO1_SOURCE)/tests/cases

# An include ahead of the first target leaves the including file's default goal unchanged.
.DEFAULT_GOAL := $(ECO1_DEFAULT_GOAL)
