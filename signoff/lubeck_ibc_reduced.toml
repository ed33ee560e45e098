# The reduced outline is placed and routed again from the base's netlist, so
# its netlist may differ from the base's only by sizes, buffers and the like,
# and every pin keeps its edge and its order. The north pins move down with
# the edge, so pin shapes and the outline are not kept. scripts/compare_pins.py
# (make check-pins) holds every other pin to its shape and every north pin to
# its x position.
[frozen]
start = "build/base/results/6_final.odb"
keep = ["ports", "logic", "pin_order"]
