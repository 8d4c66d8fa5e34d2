# tables of the documents that are read from the layout
PIN_TABLE_DEF ?= $(FLOW_DIR)/final.def
PIN_TABLE     ?= doc/pins.csv
DOCS_BUILD    ?= build/docs

.PHONY: pin-table pin-table-bad check-integration

# The table is written from the final DEF as it stands, without rebuilding the
# layout, so it follows whichever layout was last routed.
pin-table:
	@mkdir -p $(dir $(PIN_TABLE))
	python3 scripts/pin_table.py --def $(PIN_TABLE_DEF) --output $(PIN_TABLE)

# a DEF whose only pin lies inside the die must stop the generator on that pin
pin-table-bad:
	@mkdir -p $(DOCS_BUILD) && rm -f $(DOCS_BUILD)/pins_bad.csv
	@printf '%s\n' 'VERSION 5.8 ;' 'DESIGN dcu ;' 'UNITS DISTANCE MICRONS 1000 ;' \
	  'DIEAREA ( 0 0 ) ( 372816 96390 ) ;' 'PINS 1 ;' \
	  '    - core_req_valid + NET core_req_valid + DIRECTION INPUT + USE SIGNAL' \
	  '      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 187500 48000 ) N ;' \
	  'END PINS' 'END DESIGN' > $(DOCS_BUILD)/pins_bad.def
	@if python3 scripts/pin_table.py --def $(DOCS_BUILD)/pins_bad.def --output $(DOCS_BUILD)/pins_bad.csv \
	    > $(DOCS_BUILD)/pins_bad.log 2>&1; then \
	  echo "pin_table placed a pin that is on no edge"; exit 1; \
	fi
	@grep -q '^pin_table: core_req_valid: .* touches no edge$$' $(DOCS_BUILD)/pins_bad.log || \
	  { cat $(DOCS_BUILD)/pins_bad.log; echo "pin_table did not stop on the pin off every edge"; exit 1; }
	@test ! -e $(DOCS_BUILD)/pins_bad.csv || { echo "pin_table wrote a table for the bad DEF"; exit 1; }
	@cat $(DOCS_BUILD)/pins_bad.log
	@echo "pin_table stopped on the pin off every edge, as it must"

# run from doc/ so that the csv-table finds its file
check-integration:
	cd doc && python3 -m docutils --halt=warning integration.rst /dev/null
