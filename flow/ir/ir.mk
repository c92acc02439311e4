PYTHON_EXE ?= python3
OPENROAD ?= openroad

IR_SLICE_ODB ?= build/lro_slice/final.odb
IR_TOP_ODB ?= build/lro_top/final.odb
IR_SLICE_MASTER ?= lro_slice
IR_BUMP_MAP ?= flow/lro_top/bump_map.csv
IR_SOURCES ?= build/lro_top/power_sources.toml
IR_SLICE_POWER ?=
IR_TOP_POWER ?=
IR_OUT ?= build/ir
IR_OPTIONS ?=

# The power tables are sign-off's power/instances.tsv of each level. Without
# them, IR_OPTIONS=--activity-default gives a development run only.
ir: flow/ir/ir_report.py flow/ir/ir.tcl
	OPENROAD=$(OPENROAD) $(PYTHON_EXE) flow/ir/ir_report.py --slice-odb $(IR_SLICE_ODB) --top-odb $(IR_TOP_ODB) \
	  --slice-master $(IR_SLICE_MASTER) --bump-map $(IR_BUMP_MAP) --sources $(IR_SOURCES) \
	  $(if $(IR_SLICE_POWER),--slice-power $(IR_SLICE_POWER)) $(if $(IR_TOP_POWER),--top-power $(IR_TOP_POWER)) \
	  --out $(IR_OUT) $(IR_OPTIONS)

.PHONY: ir
