OPENROAD ?= openroad
MEASURE_THREADS ?= 2

# utilization, SLVT share, cell count and clock arrival of a routed level
define measure_level
$(1)_MEASURE_DB ?= build/$(1)/final.odb
$(1)_MEASURE_DIR ?= build/$(1)
# the build folder whose views of hardened blocks the level reads
$(1)_MEASURE_ROOT ?= build

measure-$(1): $$($(1)_MEASURE_DB)
	@mkdir -p $$($(1)_MEASURE_DIR)/logs
	BUILD_ROOT=$$(abspath $$($(1)_MEASURE_ROOT)) LEVEL=$(1) DATABASE=$$($(1)_MEASURE_DB) MEASURE_DIR=$$($(1)_MEASURE_DIR) THREADS=$(MEASURE_THREADS) \
	  $(OPENROAD) -no_splash -no_init -exit flow/measure/measure.tcl > $$($(1)_MEASURE_DIR)/logs/measure.log 2>&1 \
	  || (tail -n 20 $$($(1)_MEASURE_DIR)/logs/measure.log; exit 1)
	@cat $$($(1)_MEASURE_DIR)/reports/measure.txt

.PHONY: measure-$(1)
endef

$(eval $(call measure_level,lro_slice))
$(eval $(call measure_level,lro_top))

measure: measure-lro_slice measure-lro_top

.PHONY: measure
