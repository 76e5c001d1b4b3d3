# Floorplan and scan targets

.PHONY: check-floorplan

check-floorplan: $(PLACED_DB)
	python3 scripts/check_floorplan.py --db $(PLACED_DB) --start $(RESULTS)/2_1_floorplan.odb --vars $(VARIABLES)

# Layout picture for the README
.PHONY: layout-picture

layout-picture: $(PLACED_DB)
	PLACED_DB=$(PLACED_DB) IMAGE_FILE=$(WORK_HOME)/placed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui flow/lib/place_image.tcl
	convert $(WORK_HOME)/placed_full.png -resize 480x -colors 32 $(CURDIR)/doc/$(BLOCK)_placed.png

# Placement picture with the main units in colour
# Give UNIT_DB to draw another run's placed database. The block's unit table names the units and their colours.
.PHONY: unit-picture

UNIT_DB ?= $(PLACED_DB)
UNIT_TABLE = $(CURDIR)/flow/$(BLOCK)/units.tcl

unit-picture: $(UNIT_DB)
	@mkdir -p $(WORK_HOME)
	PLACED_DB=$(UNIT_DB) IMAGE_FILE=$(WORK_HOME)/units_full.png UNIT_TABLE=$(UNIT_TABLE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui flow/lib/place_units.tcl
	convert $(WORK_HOME)/units_full.png -resize 480x -colors 32 $(CURDIR)/doc/$(BLOCK)_units.png

# Routed layout picture for the README
.PHONY: routed-picture

routed-picture: $(RESULTS)/6_final.gds
	PLACED_DB=$(RESULTS)/6_final.odb IMAGE_FILE=$(WORK_HOME)/routed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui flow/lib/place_image.tcl
	convert $(WORK_HOME)/routed_full.png -resize 480x -colors 64 $(CURDIR)/doc/$(BLOCK)_routed.png

# Clock gates and their registers
# Give CLOCK_PICTURE_DB to draw another run's database. The clock port is read from the block's own settings.
.PHONY: clock-picture

CLOCK_PICTURE_DB ?= $(RESULTS)/4_cts.odb
CLOCK_PICTURE_PORT = $(shell sed -n 's/^export CLOCK_PORT *= *//p' flow/$(BLOCK)/*.mk)

clock-picture: $(CLOCK_PICTURE_DB)
	@mkdir -p $(WORK_HOME)
	PLACED_DB=$(CLOCK_PICTURE_DB) IMAGE_FILE=$(WORK_HOME)/clock_gates_full.png CLOCK_PORT=$(CLOCK_PICTURE_PORT) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/lib/clock_gates_image.tcl
	convert $(WORK_HOME)/clock_gates_full.png -resize 480x -colors 32 $(CURDIR)/doc/$(BLOCK)_clock_gates.png
