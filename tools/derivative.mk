# ==============================================================================
#  derivative.mk  Synthesis figures of a derivative by unit
# ==============================================================================

# $(1) netlist. Cells of each unit: an instance's name is its RTL path with
# dots, so the first part names the unit, and a lane keeps its generate
# block. Cells without a path are the top's own.
synth_units = awk '/^  [A-Za-z0-9_]+ +\\?[^ ]+ +\($$/ { \
        name = $$2; sub(/^\\/, "", name); \
        count = split(name, part, "."); \
        unit = count == 1 ? "top" : part[1]; \
        if (unit ~ /^g_lane/) unit = unit "." part[2]; \
        cells[unit]++ \
    } \
    END { for (unit in cells) print unit, cells[unit] }' $(1) | LC_ALL=C sort

# $(1) synthesis folder. Cell count, register count and area of the report.
synth_totals = awk '$$1 == "cells" || $$1 == "registers" || $$1 == "area" {print $$1, $$2}' $(1)/results.txt

# $(1) synthesis folder. Count, area and name of each kind of cell in the
# flat design.
synth_cells = awk '$$2 ~ /^[0-9.]+$$/ && $$3 != "cells" {print $$1, $$2, $$3}' $(1)/cells_flat.txt
