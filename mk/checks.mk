# Project checks beside sign-off

# Databases of the levels, final by default
# Give CHECK_TOP_ODB= (empty) to check the partition alone.
CHECK_PARTITION_ODB ?= $(BUILD)/cgh_partition/results/asap7/cgh_partition/base/6_final.odb
CHECK_TOP_ODB ?= $(BUILD)/cgh_top/results/asap7/cgh_top/base/6_final.odb

.PHONY: checks check-fourstate check-clocked check-scan check-mbist check-flat check-ir-top check-ir-flat ir-maps

checks: check-fourstate check-clocked check-scan check-mbist check-flat check-ir-top check-ir-flat check-floorplan

check-fourstate:
	BUILD=$(BUILD) tests/fourstate/run.sh

# A clock edge at every register in every mode of each level's constraints
# The top is read with the partition's slow view.
check-clocked:
	BUILD=$(BUILD) tests/clocked/run.sh cgh_partition $(CHECK_PARTITION_ODB)
	$(if $(CHECK_TOP_ODB),BUILD=$(BUILD) tests/clocked/run.sh cgh_top $(CHECK_TOP_ODB))

check-scan:
	BUILD=$(BUILD) tests/scan/run.sh $(CHECK_PARTITION_ODB) $(CHECK_TOP_ODB)

check-mbist:
	BUILD=$(BUILD) tests/mbist/run.sh $(CHECK_PARTITION_ODB) $(CHECK_TOP_ODB)

# Flat timing reads the sign-off runs' final netlists and parasitics
check-flat:
	BUILD=$(BUILD) tests/flat/run.sh $(BUILD)/signoff/cgh_partition $(BUILD)/signoff/cgh_top

# Top IR drop with the partition's own currents at the top's M7 crossings
check-ir-top:
	BUILD=$(BUILD) tests/ir_top/run.sh $(BUILD)/signoff/cgh_top $(BUILD)/signoff/cgh_partition

# Flat IR drop with the partitions' grids and cells merged into the top
check-ir-flat:
	BUILD=$(BUILD) tests/ir_flat/run.sh $(BUILD)/signoff/cgh_top $(BUILD)/signoff/cgh_partition

# Maps of both rails at 1.25 times peak power from the three IR runs
ir-maps:
	$(PYTHON) scripts/ir_map.py --level cgh_partition $(BUILD)/signoff/cgh_partition/ir \
	  --level cgh_top $(BUILD)/ir_top --level flat $(BUILD)/ir_flat
