#!/usr/bin/env python3
"""Writes the small layouts on which the floorplan and M7 checks are seen to pass and to fail.

Run it from anywhere; it rewrites the files beside itself, or in LAYOUT_CASES_OUT if that is set. The layouts are synthetic: a die of the
block's shape with the 21 macros where the floorplan puts them, a few stand-in cells, the ports and
the M7 blockages, and tiny routed DEFs for the M7 check.
"""

import os

HERE = os.environ.get("LAYOUT_CASES_OUT", os.path.dirname(os.path.abspath(__file__)))
UNITS = 1000

# A few figures of the kit's technology LEF that the checks read
TECH_LEF = """VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
{layers}
VIA VIA67 DEFAULT
  LAYER M6 ;
    RECT -0.027 -0.016 0.027 0.016 ;
  LAYER V6 ;
    RECT -0.016 -0.016 0.016 0.016 ;
  LAYER M7 ;
    RECT -0.016 -0.027 0.016 0.027 ;
END VIA67
VIA VIA78 DEFAULT
  LAYER M7 ;
    RECT -0.016 -0.027 0.016 0.027 ;
  LAYER V7 ;
    RECT -0.016 -0.016 0.016 0.016 ;
  LAYER M8 ;
    RECT -0.027 -0.020 0.027 0.020 ;
END VIA78
END LIBRARY
"""
LAYERS = [("M1", "VERTICAL", 0.018, 0.018), ("M2", "HORIZONTAL", 0.018, 0.018),
          ("M3", "VERTICAL", 0.018, 0.018), ("M4", "HORIZONTAL", 0.024, 0.024),
          ("M5", "VERTICAL", 0.024, 0.024), ("M6", "HORIZONTAL", 0.032, 0.032),
          ("M7", "VERTICAL", 0.032, 0.032), ("M8", "HORIZONTAL", 0.04, 0.04),
          ("M9", "VERTICAL", 0.04, 0.04)]

MACROS = {"fakeregfile_128x64": (8.36, 33.6), "fakeregfile_64x64": (8.36, 28.0), "fakeram_256x64": (16.72, 42.0)}
CELLS = {"SDFHx1_ASAP7_75t_L": (1.35, 0.27), "TAPCELL_ASAP7_75t_L": (0.108, 0.27)}

SETTINGS = """set target_utilization 46.0
set aspect_ratio 1.3
set max_signal_layer M7
set reserved_layer M7
set reserved_track_period 3
set scan_chain_count 16
"""


def tech_lef():
    blocks = []
    for index, (name, direction, width, spacing) in enumerate(LAYERS):
        blocks.append(f"LAYER {name}\n  TYPE ROUTING ;\n  DIRECTION {direction} ;\n  WIDTH {width} ;\n"
                      f"  SPACING {spacing} ;\nEND {name}\n")
        if index + 1 < len(LAYERS):
            blocks.append(f"LAYER V{index + 1}\n  TYPE CUT ;\nEND V{index + 1}\n")
    return TECH_LEF.format(layers="".join(blocks))


def cells_lef(logic_area):
    text = ["VERSION 5.8 ;\n"]
    cells = dict(CELLS)
    cells["LOGIC_ASAP7_75t_L"] = (round(logic_area / 27.0, 4), 27.0)
    for name, (width, height) in cells.items():
        text.append(f"MACRO {name}\n  CLASS CORE ;\n  SIZE {width} BY {height} ;\nEND {name}\n")
    for name, (width, height) in MACROS.items():
        text.append(f"MACRO {name}\n  CLASS BLOCK ;\n  SIZE {width} BY {height} ;\n")
        for pin in range(4):
            y = 0.048 + pin * 5.0
            text.append(f"  PIN data[{pin}]\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M4 ;\n"
                        f"        RECT 0.000 {y:.3f} 0.024 {y + 0.024:.3f} ;\n    END\n  END data[{pin}]\n")
        text.append(f"  PIN VDD\n    USE POWER ;\n    PORT\n      LAYER M4 ;\n        RECT 0.048 0.384 {width - 0.048:.3f} 0.480 ;\n"
                    f"    END\n  END VDD\nEND {name}\n")
    text.append("END LIBRARY\n")
    return "".join(text)


class Floorplan:
    """The block's floorplan, in microns, as the layout flow builds it."""

    def __init__(self):
        self.die = (0.0, 0.0, 208.0, 160.0)
        self.core = (1.08, 1.08, 1.08 + 3812 * 0.054, 1.08 + 584 * 0.27)
        left, bottom, right, top = self.core
        width, height = MACROS["fakeregfile_128x64"]
        a0 = left + 16.0
        a1 = a0 + width + 20.0
        b0 = a1 + width
        b1 = b0 + width + 20.0
        self.macros = {}
        for word in range(8):
            row = word % 4
            y = top - 0.05 - (row + 1) * height
            for bank in range(2):
                if word < 4:
                    x = a0 if bank == 0 else a1
                else:
                    x = b0 if bank == 0 else b1
                name = f"u_synd_mem.g_bank\\[{bank}\\].g_word\\[{word}\\].u_ram.u_macro"
                self.macros[name] = ["fakeregfile_128x64", x, y, "FN" if bank == 0 else "N"]
        self.macros["u_erasure.u_ctx_ram.u_macro"] = ["fakeregfile_64x64", b1 + width, top - 0.05 - 28.0, "FN"]
        page_width, page_height = MACROS["fakeram_256x64"]
        east = right - 16.0 - page_width
        west = east - 16.0 - page_width
        base = bottom + (top - bottom - 2 * page_height) / 2
        for page in range(4):
            y = base + (page_height + 0.48 if page < 2 else 0)
            x = west if page % 2 == 0 else east
            self.macros[f"u_recon.g_page\\[{page}\\].u_ram.u_macro"] = ["fakeram_256x64", x, y, "FN" if page % 2 == 0 else "N"]
        self.row_span = {}
        for word in range(4):
            self.row_span[word] = (top - 0.05 - (word + 1) * height, top - 0.05 - word * height)
        self.pins = {}
        for slice_index in range(8):
            low, high = self.row_span[slice_index % 4]
            half = 0 if slice_index < 4 else 1
            for bit in range(16):
                y = high - (half * 16 + bit + 0.5) * (high - low) / 32
                self.pins[f"s_axis_tdata[{16 * slice_index + 15 - bit}]"] = ["M4", 0.042, y]
        others = [("s_axis_tvalid", "west"), ("s_axis_tready", "west"), ("m_axis_tvalid", "east"),
                  ("m_axis_tdata[0]", "east"), ("rec_valid", "east"), ("s_axil_awvalid", "north"),
                  ("irq", "north"), ("core_clk", "north"), ("cfg_clk", "north")]
        for index, (name, edge) in enumerate(others):
            self.pins[name] = self.edge_pin(edge, 10.0 + 5.0 * index)
        for chain in range(16):
            self.pins[f"scan_in[{chain}]"] = self.edge_pin("south", 6.0 + 12.0 * chain)
            self.pins[f"scan_out[{chain}]"] = self.edge_pin("south", 7.0 + 12.0 * chain)
        self.pins["scan_en"] = self.edge_pin("south", 100.5)
        self.flops = [f"u_accum.g_slice\\[{chain % 8}\\].u_slice.q\\[{chain}_{index}\\]"
                      for chain in range(16) for index in range(3 if chain < 15 else 1)]
        self.cfg_flops = ["u_regs.control_q\\[0\\]", "u_regs.control_q\\[1\\]"]

    def edge_pin(self, edge, position):
        x1, y1, x2, y2 = self.die
        if edge == "west":
            return ["M4", x1 + 0.042, position]
        if edge == "east":
            return ["M4", x2 - 0.042, position]
        if edge == "south":
            return ["M5", position, y1 + 0.042]
        return ["M5", position, y2 - 0.042]

    def used_area(self, logic_area):
        macros = sum(MACROS[master][0] * MACROS[master][1] for master, *_ in self.macros.values())
        flops = (len(self.flops) + len(self.cfg_flops)) * 1.35 * 0.27
        return macros + flops + logic_area

    def logic_for(self, utilization):
        left, bottom, right, top = self.core
        core_area = (right - left) * (top - bottom)
        return core_area * utilization / 100.0 - self.used_area(0.0)


def um(value):
    return int(round(value * UNITS))


def write_def(path, plan, logic_area, m7_reserved=True, skip_track=None, extra_blocked=None):
    x1, y1, x2, y2 = plan.die
    left, bottom, right, top = plan.core
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN rsd ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( {um(x1)} {um(y1)} ) ( {um(x2)} {um(y2)} ) ;"]
    lines.append(f"ROW ROW_0 asap7sc7p5t {um(left)} {um(bottom)} N DO 3812 BY 1 STEP 54 0 ;")
    lines.append(f"ROW ROW_583 asap7sc7p5t {um(left)} {um(top - 0.27)} FS DO 3812 BY 1 STEP 54 0 ;")
    m7_count = (um(x2) - 16) // 64 + 1
    lines.append(f"TRACKS X 16 DO {m7_count} STEP 64 LAYER M7 ;")
    lines.append(f"TRACKS Y 16 DO {(um(y2) - 16) // 64 + 1} STEP 64 LAYER M7 ;")

    components = []
    for name, (master, x, y, orient) in plan.macros.items():
        components.append(f"    - {name} {master} + FIXED ( {um(x)} {um(y)} ) {orient} ;")
    for index, name in enumerate(plan.flops + plan.cfg_flops):
        components.append(f"    - {name} SDFHx1_ASAP7_75t_L + PLACED ( {um(110 + index * 1.35)} {um(5.0)} ) N ;")
    components.append(f"    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( {um(left)} {um(bottom)} ) N ;")
    components.append(f"    - logic LOGIC_ASAP7_75t_L + PLACED ( {um(100.0)} {um(10.0)} ) N ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines.extend(components)
    lines.append("END COMPONENTS")

    lines.append(f"PINS {len(plan.pins)} ;")
    for name, (layer, x, y) in plan.pins.items():
        direction = "OUTPUT" if name.startswith(("scan_out", "m_axis", "rec_", "irq", "s_axis_tready")) else "INPUT"
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( -42 -12 ) ( 42 12 ) + PLACED ( {um(x)} {um(y)} ) N ;")
    lines.append("END PINS")

    blockages = []
    if m7_reserved:
        for index in range(0, m7_count, 3):
            if index == skip_track:
                continue
            x = 16 + 64 * index
            blockages.append(f"    - LAYER M7 RECT ( {x - 16} {um(y1)} ) ( {x + 16} {um(y2)} ) ;")
    if extra_blocked is not None:
        x = 16 + 64 * extra_blocked
        blockages.append(f"    - LAYER M7 RECT ( {x - 16} {um(y1)} ) ( {x + 16} {um(y2)} ) ;")
    blockages.append(f"    - PLACEMENT + SOFT RECT ( {um(180)} {um(2)} ) ( {um(190)} {um(12)} ) ;")
    lines.append(f"BLOCKAGES {len(blockages)} ;")
    lines.extend(blockages)
    lines.append("END BLOCKAGES")
    lines.append("END DESIGN")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_chains(path, plan, lengths=None, cfg_without_lockup=False, end_on_sync=False):
    lines = ["# scan chains of rsd in shift order, from scan_in to scan_out; test case",
             "# chain INDEX IN OUT FLOPS, then one element a line: instance master clock"]
    flops = [name.replace("\\", "") for name in plan.flops]
    cfg = [name.replace("\\", "") for name in plan.cfg_flops]
    for chain in range(16):
        elements = [(name, "SDFHx1_ASAP7_75t_L", "core_clk") for name in flops[3 * chain:3 * chain + 3]]
        if lengths and chain in lengths:
            elements = elements[:lengths[chain]]
        if chain == 15:
            if not cfg_without_lockup:
                elements.append(("scan_lockup_15", "DLLx1_ASAP7_75t_L", "core_clk"))
            elements.extend((name, "SDFHx1_ASAP7_75t_L", "cfg_clk") for name in cfg)
        if end_on_sync and chain == 3:
            elements.append(("u_core_reset_sync.sync_stage1", "SDFHx1_ASAP7_75t_L", "core_clk"))
        count = sum(1 for element in elements if element[1].startswith("SDF"))
        lines.append(f"chain {chain} scan_in[{chain}] scan_out[{chain}] {count}")
        lines.extend(f"  {name} {master} {clock}" for name, master, clock in elements)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_routed(path, signal=(), special=()):
    """A 10 um die with M7 tracks and a few wires: signal and special items are DEF routing text."""
    lines = ["VERSION 5.8 ;", "DESIGN rsd ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
             "DIEAREA ( 0 0 ) ( 10000 10000 ) ;", "TRACKS X 16 DO 157 STEP 64 LAYER M7 ;",
             "VIAS 1 ;",
             "    - via6_7_stack + VIARULE M7_M6 + CUTSIZE 32 32 + LAYERS M6 V6 M7 + CUTSPACING 48 48"
             " + ENCLOSURE 11 48 0 11 + ROWCOL 3 1 ;",
             "END VIAS",
             f"SPECIALNETS {max(len(special), 1)} ;"]
    lines.append("    - VDD ( * VDD ) + USE POWER")
    # a landing on the free track at x = 0.080 um
    lines.append("      + ROUTED M6 288 + SHAPE STRIPE ( 0 5000 ) ( 10000 5000 )")
    lines.append("      NEW M7 0 + SHAPE STRIPE ( 80 5000 ) via6_7_stack")
    for item in special:
        lines.append("      " + item)
    lines.append("      ;")
    lines.append("END SPECIALNETS")
    nets = list(signal) or ["+ ROUTED M2 ( 100 100 ) ( 900 100 )"]
    lines.append(f"NETS {len(nets) + 1} ;")
    # a signal on the free tracks at x = 0.080 and 0.144 um, with a via down to M6
    lines.append("    - good ( PIN a ) + ROUTED M7 ( 80 1000 ) ( 80 3000 ) VIA67 NEW M7 ( 144 1000 ) ( 144 2000 ) ;")
    for index, route in enumerate(nets):
        lines.append(f"    - n{index} ( PIN b{index} ) {route} ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    plan = Floorplan()
    logic = plan.logic_for(46.0)
    with open(os.path.join(HERE, "tech.lef"), "w") as stream:
        stream.write(tech_lef())
    with open(os.path.join(HERE, "cells.lef"), "w") as stream:
        stream.write(cells_lef(logic))
    with open(os.path.join(HERE, "settings.tcl"), "w") as stream:
        stream.write(SETTINGS)

    # floorplan check: a good case, then one fault each
    write_def(os.path.join(HERE, "good.def"), plan, logic)
    write_chains(os.path.join(HERE, "good_chains.txt"), plan)

    with open(os.path.join(HERE, "cells_sparse.lef"), "w") as stream:
        stream.write(cells_lef(logic * 0.9))

    wide = Floorplan()
    wide.die = (0.0, 0.0, 230.0, 160.0)
    for pin in wide.pins.values():
        if pin[1] > 200.0:
            pin[1] = wide.die[2] - 0.042
    write_def(os.path.join(HERE, "bad_outline.def"), wide, logic)

    pins = Floorplan()
    pins.pins["m_axis_tvalid"] = pins.edge_pin("west", 150.0)
    write_def(os.path.join(HERE, "bad_pins.def"), pins, logic)

    rows = Floorplan()
    rows.pins["s_axis_tdata[70]"] = ["M4", 0.042, rows.row_span[0][0] - 5.0]
    write_def(os.path.join(HERE, "bad_pin_rows.def"), rows, logic)

    flipped = Floorplan()
    flipped.macros["u_synd_mem.g_bank\\[1\\].g_word\\[2\\].u_ram.u_macro"][3] = "FN"
    write_def(os.path.join(HERE, "bad_orientation.def"), flipped, logic)

    narrow = Floorplan()
    for name, macro in narrow.macros.items():
        if "g_bank\\[1\\]" in name and "g_word\\[0\\]" in name:
            macro[1] -= 6.0
    write_def(os.path.join(HERE, "bad_channel.def"), narrow, logic)

    high = Floorplan()
    high.pins["irq"][0] = "M8"
    write_def(os.path.join(HERE, "bad_layers.def"), high, logic)

    write_def(os.path.join(HERE, "bad_reservation.def"), plan, logic, skip_track=300)
    write_def(os.path.join(HERE, "bad_free_track.def"), plan, logic, extra_blocked=301)

    write_chains(os.path.join(HERE, "bad_chain_lengths.txt"), plan, lengths={4: 1})
    write_chains(os.path.join(HERE, "bad_chain_lockup.txt"), plan, cfg_without_lockup=True)

    # M7 check: a good routed case, then one fault each
    write_routed(os.path.join(HERE, "m7_good.def"))
    write_routed(os.path.join(HERE, "m7_signal_wire.def"), signal=["+ ROUTED M7 ( 208 1000 ) ( 208 4000 )"])
    write_routed(os.path.join(HERE, "m7_signal_via.def"), signal=["+ ROUTED M6 ( 100 2000 ) ( 400 2000 ) VIA67"])
    write_routed(os.path.join(HERE, "m7_signal_jog.def"), signal=["+ ROUTED M7 ( 80 6000 ) ( 272 6000 )"])
    write_routed(os.path.join(HERE, "m7_above.def"), signal=["+ ROUTED M8 ( 100 7000 ) ( 900 7000 )"])
    write_routed(os.path.join(HERE, "m7_supply_landing.def"), special=["NEW M7 0 + SHAPE STRIPE ( 208 5000 ) via6_7_stack"])
    write_routed(os.path.join(HERE, "m7_supply_wire.def"), special=["NEW M7 32 + SHAPE STRIPE ( 80 6000 ) ( 80 9000 )"])
    write_routed(os.path.join(HERE, "m7_unknown_via.def"), signal=["+ ROUTED M6 ( 100 2000 ) ( 400 2000 ) VIA99"])


if __name__ == "__main__":
    main()
