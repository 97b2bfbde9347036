#!/usr/bin/env python3
"""Stand-in abstract of precoder_partition for the top, used until the
partition flow has written its placed views."""

import argparse
import pathlib
import re

PORT = re.compile(r"^\s*(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)")

# m5 tracks of the kit, and the partition's m6 supply pattern
PIN_PITCH = 0.048
PIN_OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_DEPTH = 0.480
STRAP_WIDTH = 0.288
STRAP_PITCH = 5.4
STRAP_OFFSET = 0.513
STRAP_SPACING = 0.096

# slow-corner timing at an ideal clock; the other corners scale it
CORNERS = {"SS": 1.0, "TT": 0.7, "FF": 0.55}
SETUP_PS = 45.0
HOLD_PS = 8.0
CLOCK_TO_OUT_PS = 95.0
PIN_CAP_FF = 0.6

# static inputs, which the partition holds by case analysis and so brings no timing arc for
STATIC_PINS = {"test_mode"}


def read_ports(path, module):
    text = pathlib.Path(path).read_text()
    start = text.index(f"module {module}")
    header = text[start:text.index(");", start)]
    ports = []
    for line in header.splitlines():
        match = PORT.match(line)
        if match:
            direction, high, low, name = match.groups()
            width = int(high) - int(low) + 1 if high else 0
            ports.append((name, direction, width))
    return ports


def bits(name, width):
    return [name] if width == 0 else [f"{name}[{i}]" for i in range(width)]


def write_lef(path, module, ports, width, height):
    names = [bit for name, _, w in ports for bit in bits(name, w)]
    slots = int((width - 2 * PIN_OFFSET) / PIN_PITCH)
    step = max(1, slots // len(names))
    first = (slots - step * (len(names) - 1)) // 2
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {module}", "  CLASS BLOCK ;", f"  FOREIGN {module} 0 0 ;",
             "  ORIGIN 0 0 ;", f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]
    index = 0
    for name, direction, w in ports:
        for bit in bits(name, w):
            x = PIN_OFFSET + (first + index * step) * PIN_PITCH
            index += 1
            use = "CLOCK" if name == "clk" else "SIGNAL"
            lines += [f"  PIN {bit}", f"    DIRECTION {direction.upper()} ;", f"    USE {use} ;",
                      "    PORT", "      LAYER M5 ;",
                      f"        RECT {x - PIN_WIDTH / 2:.3f} {height - PIN_DEPTH:.3f} "
                      f"{x + PIN_WIDTH / 2:.3f} {height:.3f} ;",
                      "    END", f"  END {bit}"]
    for net, shift in (("VDD", 0.0), ("VSS", STRAP_WIDTH + STRAP_SPACING)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;",
                  f"    USE {'POWER' if net == 'VDD' else 'GROUND'} ;", "    PORT", "      LAYER M6 ;"]
        y = STRAP_OFFSET + shift
        while y + STRAP_WIDTH < height:
            lines.append(f"        RECT 0.000 {y:.3f} {width:.3f} {y + STRAP_WIDTH:.3f} ;")
            y += STRAP_PITCH
        lines += ["    END", f"  END {net}"]
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    for layer in ("M5", "M6"):
        lines += [f"    LAYER {layer} ;",
                  f"      RECT 0.000 0.000 {width:.3f} {height - PIN_DEPTH - 0.1:.3f} ;"]
    lines += ["  END", f"END {module}", "", "END LIBRARY", ""]
    pathlib.Path(path).write_text("\n".join(lines))


def table(value):
    return ('          index_1 ("5, 50");\n          index_2 ("1, 20");\n'
            f'          values ("{value:.1f}, {value:.1f}", "{value:.1f}, {value:.1f}");')


def write_lib(path, module, ports, width, height, corner, scale):
    out = [f"library ({module}_{corner}) {{",
           "  delay_model : table_lookup;", "  time_unit : \"1ps\";", "  voltage_unit : \"1V\";",
           "  current_unit : \"1mA\";", "  pulling_resistance_unit : \"1kohm\";",
           "  leakage_power_unit : \"1nW\";", "  capacitive_load_unit (1, ff);",
           "  input_threshold_pct_rise : 50;", "  input_threshold_pct_fall : 50;",
           "  output_threshold_pct_rise : 50;", "  output_threshold_pct_fall : 50;",
           "  slew_lower_threshold_pct_rise : 10;", "  slew_lower_threshold_pct_fall : 10;",
           "  slew_upper_threshold_pct_rise : 90;", "  slew_upper_threshold_pct_fall : 90;",
           "  slew_derate_from_library : 1;", "  nom_process : 1;", "  nom_temperature : 25;",
           "  nom_voltage : 0.7;",
           "  lu_table_template (timing_2d) {", "    variable_1 : input_net_transition;",
           "    variable_2 : total_output_net_capacitance;", "    index_1 (\"5, 50\");",
           "    index_2 (\"1, 20\");", "  }",
           "  lu_table_template (check_2d) {", "    variable_1 : related_pin_transition;",
           "    variable_2 : constrained_pin_transition;", "    index_1 (\"5, 50\");",
           "    index_2 (\"1, 20\");", "  }"]
    for w in sorted({w for _, _, w in ports if w}):
        out += [f"  type (bus{w}) {{", "    base_type : array;", "    data_type : bit;",
                f"    bit_width : {w};", f"    bit_from : {w - 1};", "    bit_to : 0;",
                "    downto : true;", "  }"]
    out += [f"  cell ({module}) {{", f"    area : {width * height:.3f};",
            "    is_macro_cell : true;", "    dont_use : true;", "    dont_touch : true;"]
    for name, direction, w in ports:
        head = f"    bus ({name}) {{\n      bus_type : bus{w};" if w else f"    pin ({name}) {{"
        body = [head, f"      direction : {direction};"]
        if name == "clk":
            body += ["      clock : true;", f"      capacitance : {PIN_CAP_FF * 4:.2f};"]
        elif direction == "input" and name in STATIC_PINS:
            body += [f"      capacitance : {PIN_CAP_FF:.2f};"]
        elif direction == "input":
            check = ("        timing_type : {kind};\n        related_pin : \"clk\";\n"
                     "        rise_constraint (check_2d) {{\n{t}\n        }}\n"
                     "        fall_constraint (check_2d) {{\n{t}\n        }}")
            body += [f"      capacitance : {PIN_CAP_FF:.2f};",
                     "      timing () {", check.format(kind="setup_rising", t=table(SETUP_PS * scale)), "      }",
                     "      timing () {", check.format(kind="hold_rising", t=table(HOLD_PS * scale)), "      }"]
        else:
            arc = ("        timing_type : rising_edge;\n        related_pin : \"clk\";\n"
                   "        cell_rise (timing_2d) {{\n{t}\n        }}\n"
                   "        cell_fall (timing_2d) {{\n{t}\n        }}\n"
                   "        rise_transition (timing_2d) {{\n{s}\n        }}\n"
                   "        fall_transition (timing_2d) {{\n{s}\n        }}")
            body += ["      max_capacitance : 40;", "      timing () {",
                     arc.format(t=table(CLOCK_TO_OUT_PS * scale), s=table(20.0 * scale)), "      }"]
        out += body + ["    }"]
    out += ["  }", "}", ""]
    pathlib.Path(path).write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--module", default="precoder_partition")
    parser.add_argument("--width", type=float, default=103.95)
    parser.add_argument("--height", type=float, default=103.95)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    ports = read_ports(args.rtl, args.module)
    write_lef(out / f"{args.module}.lef", args.module, ports, args.width, args.height)
    for corner, scale in CORNERS.items():
        write_lib(out / f"{args.module}_{corner}.lib", args.module, ports, args.width, args.height,
                  corner, scale)


if __name__ == "__main__":
    main()
