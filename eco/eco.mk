# Sources of revisions eco1 and eco2. The frozen sources stay as they are, so each revision is a
# copy under build/REVISION/src with the patches of its folder applied in name order. Revision eco2
# is built on eco1 and takes eco1's patches first.
REVISION_SOURCES = rtl tb model tests
REVISION_PATCHES_eco1 = $(sort $(wildcard eco/eco1/*.patch))
REVISION_PATCHES_eco2 = $(REVISION_PATCHES_eco1) $(sort $(wildcard eco/eco2/*.patch))

.PHONY: eco-sources eco1-sources eco2-sources

eco-sources: eco1-sources eco2-sources

# A patch must apply exactly, without fuzz, or the copy is removed and the target fails.
eco1-sources eco2-sources: %-sources:
	rm -rf build/$*/src
	mkdir -p build/$*/src
	cp -r $(REVISION_SOURCES) build/$*/src/
	find build/$*/src -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(REVISION_PATCHES_$*); do \
	  echo "$*: $$patch"; \
	  patch -d build/$*/src -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "$*: $$patch does not apply"; rm -rf build/$*/src; exit 1; }; \
	done
