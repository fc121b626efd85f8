# patched copies of the frozen sources, one a revision: build/eco1/src has rtl/ and tb/ with the
# ECO 1 patches, build/eco2/src has eco1's with the ECO 2 patches on top

ECO_FROZEN := design.json $(wildcard rtl/*.sv tb/*.sv) scripts/eco_design.py mk/eco_source.mk

build/eco1/design.json: eco/eco1_rtl.patch eco/eco1_tb.patch $(ECO_FROZEN)
	rm -rf build/eco1/src && mkdir -p build/eco1/src
	cp -r rtl tb build/eco1/src/
	patch -d build/eco1/src -p1 -s --no-backup-if-mismatch -i $(CURDIR)/eco/eco1_rtl.patch
	patch -d build/eco1/src -p1 -s --no-backup-if-mismatch -i $(CURDIR)/eco/eco1_tb.patch
	python3 scripts/eco_design.py build/eco1/src $@ +test=eco

build/eco2/design.json: build/eco1/design.json eco/eco2_rtl.patch eco/eco2_tb.patch $(ECO_FROZEN)
	rm -rf build/eco2/src && mkdir -p build/eco2
	cp -r build/eco1/src build/eco2/src
	patch -d build/eco2/src -p1 -s --no-backup-if-mismatch -i $(CURDIR)/eco/eco2_rtl.patch
	patch -d build/eco2/src -p1 -s --no-backup-if-mismatch -i $(CURDIR)/eco/eco2_tb.patch
	python3 scripts/eco_design.py build/eco2/src $@ +test=eco

eco1-source: build/eco1/design.json
eco2-source: build/eco2/design.json

.PHONY: eco1-source eco2-source
