# Sources of release 1.4: a copy of rtl/, tb/, model/ and design.json with the ECO's patch applied

ECO_PATCH ?= eco/release_1_4.patch
ECO_SRC ?= build/eco/src
ECO_SRC_NEW = $(ECO_SRC).new

# Patched RTL for synthesis, package first, as the patched design.json lists it. It is read where it is used,
# after make eco-src, and an empty list stops make, since synthesis would fall back to release 1.3's RTL.
ECO_RTL_FILES = $(or $(shell $(PYTHON_EXE) -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
  $(ECO_SRC)/design.json 2>/dev/null),$(error ECO_RTL_FILES: $(ECO_SRC)/design.json gives no files; make eco-src first))

# The patch must apply exactly: no fuzz, and no hunk at an offset, since either means that it was written
# against other sources. The copy is built beside the old one and only files whose content differs are
# replaced, so that stages which read the sources rerun on a change of content and not of date.
.PHONY: eco-src
eco-src:
	rm -rf $(ECO_SRC_NEW) && mkdir -p $(ECO_SRC_NEW)
	cp -r rtl tb model design.json $(ECO_SRC_NEW)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_SRC_NEW) \
	  -i $(abspath $(ECO_PATCH)) > $(ECO_SRC_NEW).log 2>&1 || { cat $(ECO_SRC_NEW).log; exit 1; }
	@if grep -q "^Hunk" $(ECO_SRC_NEW).log; then cat $(ECO_SRC_NEW).log; \
	  echo "eco-src: $(ECO_PATCH) does not apply exactly"; exit 1; fi
	mkdir -p $(ECO_SRC)
	rsync -r --checksum --delete --itemize-changes $(ECO_SRC_NEW)/ $(ECO_SRC)/
	rm -rf $(ECO_SRC_NEW) $(ECO_SRC_NEW).log
