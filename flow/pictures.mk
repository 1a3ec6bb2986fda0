.PHONY: pictures unit-pictures drop-maps check-drop-map runs-pictures

PYTHON ?= python3
PICTURES := build/h_pictures
PICTURES_WIDTH := 560
PICTURES_LIMIT := 200000
IR_SIGNOFF ?= build/signoff

pictures: unit-pictures drop-maps

# UNIT PICTURES
# The viewer waits for input after an error instead of exiting, so each run is bounded.
unit-pictures: $(PICTURES)/top_units.png $(PICTURES)/partition_units.png

$(PICTURES)/top_units.png: build/dpd_top/final.def scripts/unit_picture.tcl flow/top/setup.tcl
	@mkdir -p $(PICTURES)/logs
	QT_QPA_PLATFORM=offscreen PARTITION_VIEWS=$(VIEWS) PICTURE_SETUP=flow/top/setup.tcl PICTURE_DEF=$< \
	  PICTURE_WIDTH=$(PICTURES_WIDTH) PICTURE_PNG=$@ timeout 900 \
	  openroad -exit -no_init -no_splash -threads 4 scripts/unit_picture.tcl > $(PICTURES)/logs/top_units.log 2>&1 \
	  || { tail -n 20 $(PICTURES)/logs/top_units.log; exit 1; }
	@grep '^unit_picture' $(PICTURES)/logs/top_units.log
	@size=$$(stat -c %s $@); test $$size -lt $(PICTURES_LIMIT) || { echo "picture: $@ has $$size bytes"; rm $@; exit 1; }

$(PICTURES)/partition_units.png: build/dpd_partition/final.def scripts/unit_picture.tcl flow/partition/setup.tcl
	@mkdir -p $(PICTURES)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_SETUP=flow/partition/setup.tcl PICTURE_DEF=$< \
	  PICTURE_WIDTH=$(PICTURES_WIDTH) PICTURE_PNG=$@ timeout 900 \
	  openroad -exit -no_init -no_splash -threads 4 scripts/unit_picture.tcl > $(PICTURES)/logs/partition_units.log 2>&1 \
	  || { tail -n 20 $(PICTURES)/logs/partition_units.log; exit 1; }
	@grep '^unit_picture' $(PICTURES)/logs/partition_units.log
	@size=$$(stat -c %s $@); test $$size -lt $(PICTURES_LIMIT) || { echo "picture: $@ has $$size bytes"; rm $@; exit 1; }

# DROP MAPS
# The supply is the nominal 0.7 V of the typical corner that the IR check runs at.
DROP_MAPS := $(foreach level,top partition,$(foreach net,VDD VSS,$(PICTURES)/$(level)_drop_$(net).png))

drop-maps: check-drop-map $(DROP_MAPS)

$(PICTURES)/top_drop_%.png: $(IR_SIGNOFF)/dpd_top/ir/%.voltage.csv scripts/drop_map.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/drop_map.py --voltage $< --out $@ --width $(PICTURES_WIDTH) --supply 0.7 > $(@:.png=.txt)
	@cat $(@:.png=.txt)

$(PICTURES)/partition_drop_%.png: $(IR_SIGNOFF)/dpd_partition/ir/%.voltage.csv scripts/drop_map.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/drop_map.py --voltage $< --out $@ --width $(PICTURES_WIDTH) --supply 0.7 > $(@:.png=.txt)
	@cat $(@:.png=.txt)

# A truncated row, a missing file and a table without rows must each stop the map.
check-drop-map:
	@mkdir -p $(PICTURES)/check
	@head -n 1 tests/cases/drop_map_bad.csv > $(PICTURES)/check/empty.csv
	@for case in tests/cases/drop_map_bad.csv $(PICTURES)/check/missing.csv $(PICTURES)/check/empty.csv; do \
	  rm -f $(PICTURES)/check/bad.png; \
	  $(PYTHON) scripts/drop_map.py --voltage $$case --out $(PICTURES)/check/bad.png 2> $(PICTURES)/check/bad.log; \
	  status=$$?; cat $(PICTURES)/check/bad.log; \
	  test $$status -eq 1 || { echo "check-drop-map: $$case gave status $$status, not 1"; exit 1; }; \
	  test ! -e $(PICTURES)/check/bad.png || { echo "check-drop-map: $$case still gave a map"; exit 1; }; \
	done
	@echo "check-drop-map: passed"

# PICTURES OF THE RECORDS
# The unit pictures and drop maps in runs/pictures are generated here and copied there by
# runs-pictures, so they are never edited by hand. The top takes the partition views of the
# final run, not the early ones.
RUNS_PICTURES := top_units.png partition_units.png $(notdir $(DROP_MAPS))

runs-pictures: $(addprefix $(PICTURES)/,$(RUNS_PICTURES))
	@mkdir -p runs/pictures
	cp $^ runs/pictures/
