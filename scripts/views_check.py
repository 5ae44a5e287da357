#!/usr/bin/env python3
"""Read the hand-off views back once and compare the timing models with their netlists."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("sg13g2_stdcell_typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C", "fast_1p32V_m55C"),
}
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
TILES = ["u_tile_0", "u_tile_1", "u_tile_2", "u_tile_3"]
MODES = ["func", "shift"]
SHOWN_PORTS = {
    "mle_tile": ["wb_in_data[0]", "wb_in_valid", "rb_in_data[0]", "ring_in[0]", "scan_in[0]",
                 "wb_out_data[0]", "wb_out_valid", "rb_out_data[0]", "ring_out[0]", "scan_out[0]"],
    "mle_top": ["win_data[0]", "win_valid", "ring_in[0]", "scan_in[0]",
                "win_credit", "res_data[0]", "res_valid", "ring_out[0]", "scan_out[0]"],
}


class ReadFailure(Exception):
    pass


class Checker:
    def __init__(self, options):
        self.options = options
        self.views = Path(options.views)
        self.work = Path(options.work)
        self.work.mkdir(parents=True, exist_ok=True)
        self.platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"))
        self.pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram"
        self.lines = []
        self.failures = []

    def say(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def fail(self, text):
        self.say(f"FAIL {text}")
        self.failures.append(text)

    def view(self, name, suffix):
        path = self.views / name / f"{name}{suffix}"
        if not path.is_file() or path.stat().st_size == 0:
            raise ReadFailure(f"{path} is missing or empty")
        return path

    def libs(self, corner):
        cells, sram = CORNERS[corner]
        return [self.platform / "lib" / f"{cells}.lib", self.pdk / "lib" / f"{SRAM}_{sram}.lib"]

    def session(self, label, **settings):
        """One tool session of views_readback.tcl; its figures by key."""
        environment = dict(os.environ)
        defaults = {"READBACK_SPEF": "", "READBACK_PORTS": "0", "READBACK_MACROS": "", "READBACK_CLOCKS": "0"}
        for key, value in {**defaults, **settings}.items():
            if isinstance(value, (list, tuple)):
                value = " ".join(str(item) for item in value)
            environment[key] = str(value)
        log = self.work / f"{label}.log"
        start = time.monotonic()
        with open(log, "w") as output:
            status = subprocess.run(
                [self.options.openroad, "-exit", "-no_init", "-threads", str(self.options.threads),
                 str(Path(__file__).with_name("views_readback.tcl"))],
                env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
        text = log.read_text(errors="replace")
        if status != 0:
            errors = [line for line in text.splitlines() if "Error" in line or "ERROR" in line]
            raise ReadFailure(f"{label} ended with status {status}: {' '.join(errors[-3:]) or 'see ' + str(log)}")
        figures = {}
        for line in text.splitlines():
            match = re.match(r"^readback (\S+) (.*)$", line)
            if match:
                key, value = match.groups()
                figures.setdefault(key, []).append(value)
        figures["seconds"] = [f"{time.monotonic() - start:.0f}"]
        return figures

    # GDS
    def check_gds(self, name, size):
        import klayout.db

        path = self.view(name, ".gds")
        layout = klayout.db.Layout()
        try:
            layout.read(str(path))
        except RuntimeError as error:
            raise ReadFailure(f"{path}: {error}")
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [name]:
            raise ReadFailure(f"{path} has top cells {tops}, not {name}")
        top = layout.top_cells()[0]
        box = top.bbox()
        extent = (round(box.width() * layout.dbu, 3), round(box.height() * layout.dbu, 3))
        empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                        if layout.cell(index).bbox().empty()})
        self.say(f"  GDS: top cell {name}, {extent[0]} x {extent[1]} um, {layout.cells()} cells")
        if empty:
            raise ReadFailure(f"{path}: macro cells without shapes: {', '.join(empty)}")
        if abs(extent[0] - size[0]) > 0.01 or abs(extent[1] - size[1]) > 0.01:
            raise ReadFailure(f"{path} spans {extent}, the LEF {size}")

    # abstract and netlists
    def check_physical(self, name, macro_lefs):
        lefs = [self.platform / "lef/sg13g2_tech.lef", self.platform / "lef/sg13g2_stdcell.lef", *macro_lefs]
        size = None
        for suffix in (".v", ".pg.v"):
            figures = self.session(f"{name}_physical{suffix.replace('.', '_')}", READBACK_STEP="physical",
                                   READBACK_NAME=name, READBACK_LEFS=lefs, READBACK_LEF=self.view(name, ".lef"),
                                   READBACK_NETLISTS=self.view(name, suffix))
            size = tuple(float(value) for value in figures["size"][0].split())
            supplies = figures["netlist_supplies"][0]
            if suffix == ".pg.v" and "VDD" not in supplies:
                raise ReadFailure(f"{name}.pg.v has no supply ports")
            if suffix == ".v" and supplies:
                raise ReadFailure(f"{name}.v has supply ports {supplies}")
            self.say(f"  netlist {name}{suffix}: {figures['netlist_instances'][0]} instances, "
                     f"{figures['netlist_ports'][0]} signal ports, supplies {supplies or 'none'}, linked to the LEF")
        self.say(f"  LEF: {size[0]} x {size[1]} um, {figures['lef_signal_pins'][0]} signal pins, "
                 f"power {figures['lef_power'][0]}, ground {figures['lef_ground'][0]}, "
                 f"obstructions on {figures['lef_obstructions'][0]}")
        return size

    # parasitics: the corners differ in capacitance only
    def check_spef(self, name):
        units = {}
        for corner in CORNERS:
            path = self.view(name, f"_{corner}.spef")
            with open(path) as spef:
                head = [next(spef, "") for _ in range(40)]
            match = next((re.match(r"^\*C_UNIT\s+(\S+)\s+(\S+)", line) for line in head
                          if line.startswith("*C_UNIT")), None)
            design = next((line.split()[1].strip('"') for line in head if line.startswith("*DESIGN ")), "")
            if not match or design != name:
                raise ReadFailure(f"{path} has no *C_UNIT or names design {design!r}")
            units[corner] = float(match.group(1))
        ratios = {corner: units[corner] / units["typ"] for corner in units}
        self.say("  SPEF: capacitance against typical " +
                 ", ".join(f"{corner} {ratio:.2f}" for corner, ratio in ratios.items()))

    # The level's final constraints serve both sides. Port delays count from an ideal clock edge at the
    # pin, since the model has no register to refer to, and the drivers come from the corner's library.
    def compare_sdc(self, name, results):
        source = Path(results) / "6_final.sdc"
        if not source.is_file():
            raise ReadFailure(f"{source} is missing")
        text = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\] ", "", source.read_text())
        text = re.sub(r"(set_driving_cell .*)-library \S+ ", r"\1", text)
        netlist = self.work / f"{name}_compare.sdc"
        netlist.write_text(text)
        model = self.work / f"{name}_compare_model.sdc"
        model.write_text("\n".join(line for line in text.splitlines()
                                   if "get_pins" not in line and not line.startswith("current_design")) + "\n")
        return netlist, model

    def wrapper(self, name):
        """A module that holds the model as its one instance, with the netlist's ports."""
        header = []
        with open(self.view(name, ".v")) as netlist:
            inside = False
            for line in netlist:
                if line.startswith(f"module {name} "):
                    inside = True
                elif inside and re.match(r"^\s*(input|output|inout)\b", line):
                    header.append(line.strip())
                elif inside and header and not re.match(r"^\s*(input|output|inout)\b", line):
                    break
        ports = [re.match(r"^(?:input|output|inout)\s*(?:\[[^\]]*\])?\s*(\S+);", line).group(1) for line in header]
        path = self.work / f"{name}_model.v"
        body = [f"module {name}_model ({', '.join(ports)});", *(f" {line}" for line in header),
                f" {name} u_model ({', '.join(f'.{port}({port})' for port in ports)});", "endmodule", ""]
        path.write_text("\n".join(body))
        return path

    @staticmethod
    def slack_table(figures, key):
        table = {}
        for value in figures.get(key, []):
            label, setup, hold = value.split()
            table[label] = (None if setup == "none" else float(setup), None if hold == "none" else float(hold))
        return table

    @staticmethod
    def bounded_ports(sdc):
        """Ports that a maximum delay or a false path starts from; a model leaves such exceptions out."""
        ports = set()
        for command in re.findall(r"^set_(?:max_delay|false_path)\b(?:[^\n]*\\\n)*[^\n]*", sdc.read_text(), re.M):
            for group in re.findall(r"get_ports \{?([^}\]]*)", command):
                ports.update(group.split())
        return ports

    def differences(self, title, model, reference, shown, apart=()):
        """Model minus reference for every item timed in both, with a few items listed."""
        self.say(f"  {title}")
        if apart:
            self.say(f"    apart, under a maximum delay or false path in the constraints: {', '.join(sorted(apart))}")
        for side, index in (("setup", 0), ("hold", 1)):
            pairs = [(label, model[label][index] - reference[label][index]) for label in reference
                     if label in model and model[label][index] is not None and reference[label][index] is not None]
            for label, difference in [pair for pair in pairs if pair[0] in apart]:
                self.say(f"    {side} at {label}: model minus netlist {difference:+.3f} ns")
            pairs = [pair for pair in pairs if pair[0] not in apart]
            missing = [label for label in reference if reference[label][index] is not None
                       and (label not in model or model[label][index] is None)]
            if not pairs:
                self.fail(f"{title}: no {side} path is timed in both")
                continue
            worst = max(pairs, key=lambda pair: abs(pair[1]))
            mean = sum(difference for _, difference in pairs) / len(pairs)
            beyond = sorted(label for label, difference in pairs if abs(difference) > 0.01)
            self.say(f"    {side}: {len(pairs)} items, model minus netlist mean {mean:+.3f} ns, "
                     f"largest {worst[1]:+.3f} ns at {worst[0]}"
                     + (f"; over 10 ps at {len(beyond)}: {', '.join(beyond[:6])}"
                        + (", ..." if len(beyond) > 6 else "") if beyond else "")
                     + (f"; not timed in the model: {', '.join(missing)}" if missing else ""))
        self.say("    item                      netlist setup/hold   model setup/hold   difference (ns)")
        for label in shown:
            if label in reference and label in model:
                line = f"    {label:<25} {self.pair(reference[label])}   {self.pair(model[label])}"
                if None not in reference[label] + model[label]:
                    line += (f"   {model[label][0] - reference[label][0]:+.3f} / "
                             f"{model[label][1] - reference[label][1]:+.3f}")
                self.say(line)

    @staticmethod
    def pair(values):
        return " / ".join("   none" if value is None else f"{value:+7.3f}" for value in values).rjust(17)

    def check_annotation(self, label, figures):
        missing = int(figures["unannotated_loaded_nets"][0])
        if missing:
            raise ReadFailure(f"{label}: {missing} loaded nets have no parasitics")

    # the timing models against their netlists, corner by corner
    def check_tile_timing(self, corner):
        name = "mle_tile"
        netlist_sdc, model_sdc = self.compare_sdc(name, self.options.tile_results)
        spef = self.view(name, f"_{corner}.spef")
        netlist = self.session(f"{name}_{corner}_netlist", READBACK_STEP="timing", READBACK_LIBS=self.libs(corner),
                               READBACK_NETLISTS=self.view(name, ".v"), READBACK_TOP=name,
                               READBACK_SPEF=[".", spef], READBACK_SDC=netlist_sdc, READBACK_PORTS=1,
                               READBACK_CLOCKS=1)
        self.check_annotation(f"{name} at {corner}", netlist)
        model = self.session(f"{name}_{corner}_model", READBACK_STEP="timing",
                             READBACK_LIBS=[*self.libs(corner), self.view(name, f"_{corner}.lib")],
                             READBACK_NETLISTS=self.wrapper(name), READBACK_TOP=f"{name}_model",
                             READBACK_SDC=model_sdc, READBACK_PORTS=1)
        self.say(f"  {corner}: netlist with SPEF read in {netlist['seconds'][0]} s, model in {model['seconds'][0]} s")
        for clock in netlist["clock"]:
            fields = clock.split()
            self.say(f"    clock {fields[0]} at {fields[1]} registers: mean {fields[2]}, "
                     f"early {fields[3]}, late {fields[4]} ns")
        self.differences(f"{name}_{corner}.lib against the netlist, port by port",
                         self.slack_table(model, "port"), self.slack_table(netlist, "port"), SHOWN_PORTS[name],
                         self.bounded_ports(netlist_sdc))

    def check_top_timing(self, corner):
        name = "mle_top"
        netlist_sdc, model_sdc = self.compare_sdc(name, self.options.top_results)
        tile_netlist = self.view("mle_tile", ".v")
        tile_spef = self.view("mle_tile", f"_{corner}.spef")
        top_spef = self.view(name, f"_{corner}.spef")
        spefs = [".", top_spef] + [item for tile in TILES for item in (tile, tile_spef)]
        flat = self.session(f"{name}_{corner}_flat", READBACK_STEP="timing", READBACK_LIBS=self.libs(corner),
                            READBACK_NETLISTS=[tile_netlist, self.view(name, ".v")], READBACK_TOP=name,
                            READBACK_SPEF=spefs, READBACK_SDC=netlist_sdc, READBACK_PORTS=1,
                            READBACK_MACROS=TILES, READBACK_CLOCKS=1)
        self.check_annotation(f"{name} flat at {corner}", flat)
        tile_lib = Path(self.options.tile_macro) / f"mle_tile_{corner}.lib"
        if not tile_lib.is_file():
            raise ReadFailure(f"{tile_lib} is missing")
        macros = self.session(f"{name}_{corner}_tile_models", READBACK_STEP="timing",
                              READBACK_LIBS=[*self.libs(corner), tile_lib], READBACK_NETLISTS=self.view(name, ".v"),
                              READBACK_TOP=name, READBACK_SPEF=[".", top_spef], READBACK_SDC=netlist_sdc,
                              READBACK_PORTS=1, READBACK_MACROS=TILES)
        self.check_annotation(f"{name} with the tiles' models at {corner}", macros)
        model = self.session(f"{name}_{corner}_model", READBACK_STEP="timing",
                             READBACK_LIBS=[*self.libs(corner), self.view(name, f"_{corner}.lib")],
                             READBACK_NETLISTS=self.wrapper(name), READBACK_TOP=f"{name}_model",
                             READBACK_SDC=model_sdc, READBACK_PORTS=1)
        self.say(f"  {corner}: flat netlists with SPEF read in {flat['seconds'][0]} s, the top with the tiles' "
                 f"models in {macros['seconds'][0]} s, the top's model in {model['seconds'][0]} s")
        for clock in flat["clock"]:
            fields = clock.split()
            self.say(f"    clock {fields[0]} at {fields[1]} registers, tiles' included: mean {fields[2]}, "
                     f"early {fields[3]}, late {fields[4]} ns")
        edges = sorted(self.slack_table(flat, "edge"))
        self.differences(f"{tile_lib.name} in the top against the flat netlists, paths across each tile's edge",
                         self.slack_table(macros, "edge"), self.slack_table(flat, "edge"),
                         [edge for edge in edges if edge.startswith(("u_tile_0/", "u_tile_3/"))])
        self.differences(f"{name}_{corner}.lib against the flat netlists, port by port",
                         self.slack_table(model, "port"), self.slack_table(flat, "port"), SHOWN_PORTS[name],
                         self.bounded_ports(netlist_sdc))

    # each mode's constraints as handed off, on the netlists and parasitics, and at the top also with the
    # tiles' models
    def check_constraints(self, name):
        for mode in MODES:
            sdc = self.view(name, f"_{mode}.sdc")
            for corner in ("slow", "fast"):
                spef = self.view(name, f"_{corner}.spef")
                if name == "mle_top":
                    tile_spef = self.view("mle_tile", f"_{corner}.spef")
                    readings = {
                        "flat": ([self.view("mle_tile", ".v"), self.view(name, ".v")], self.libs(corner),
                                 [".", spef] + [item for tile in TILES for item in (tile, tile_spef)]),
                        "with the tiles' models": ([self.view(name, ".v")],
                                                   [*self.libs(corner),
                                                    Path(self.options.tile_macro) / f"mle_tile_{corner}.lib"],
                                                   [".", spef]),
                    }
                else:
                    readings = {"": ([self.view(name, ".v")], self.libs(corner), [".", spef])}
                for reading, (netlists, libs, spefs) in readings.items():
                    label = f"{name}_{mode}_{corner}_sdc{'_flat' if reading == 'flat' else ''}"
                    figures = self.session(label, READBACK_STEP="timing", READBACK_LIBS=libs,
                                           READBACK_NETLISTS=netlists, READBACK_TOP=name, READBACK_SPEF=spefs,
                                           READBACK_SDC=sdc)
                    self.check_annotation(f"{sdc.name} at {corner}", figures)
                    unconstrained = int(figures["unconstrained_endpoints"][0])
                    self.say(f"  {sdc.name} at {corner}{' ' + reading if reading else ''}: "
                             f"setup {figures['setup_wns'][0]}, hold {figures['hold_wns'][0]} ns, "
                             f"{unconstrained} unconstrained endpoints")
                    if unconstrained:
                        self.fail(f"{sdc.name} leaves {unconstrained} endpoints unconstrained at {corner}")

    def run(self):
        levels = [("mle_tile", []), ("mle_top", [self.pdk / "lef" / f"{SRAM}.lef",
                                                  Path(self.options.tile_macro) / "mle_tile.lef"])]
        for name, macro_lefs in levels:
            if name.split("_")[1] not in self.options.levels:
                continue
            self.say(f"{name}")
            self.say("  Port slacks in the comparisons count from an ideal clock edge at the clock pin, because a "
                     "model has no register to refer to; only their differences matter.")
            started = time.monotonic()
            try:
                size = self.check_physical(name, macro_lefs)
                self.check_gds(name, size)
                self.check_spef(name)
                for corner in CORNERS:
                    if name == "mle_tile":
                        self.check_tile_timing(corner)
                    else:
                        self.check_top_timing(corner)
                self.check_constraints(name)
            except ReadFailure as failure:
                self.fail(f"{name}: {failure}")
            self.say(f"  read back in {time.monotonic() - started:.0f} s")
        Path(self.options.report).parent.mkdir(parents=True, exist_ok=True)
        Path(self.options.report).write_text("\n".join(self.lines) + "\n")
        print(f"views: {len(self.failures)} failed reads; report in {self.options.report}")
        return 1 if self.failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the views, one subfolder a level")
    parser.add_argument("--tile-macro", required=True, help="folder of the tile's LEF and Liberty for the top")
    parser.add_argument("--tile-results", required=True, help="the tile's final results (6_final.sdc)")
    parser.add_argument("--top-results", required=True, help="the top's final results (6_final.sdc)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--levels", default="tile top")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD_EXE", "openroad"))
    parser.add_argument("--threads", type=int, default=3)
    sys.exit(Checker(parser.parse_args()).run())


if __name__ == "__main__":
    main()
