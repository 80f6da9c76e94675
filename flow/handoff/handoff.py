import argparse
import glob
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tomllib

HERE = pathlib.Path(__file__).resolve().parent
PARTITION_VIEWS = HERE.parent / "rast_top" / "partition_views.tcl"
SRAM = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# Sign-off corner, cell Liberty, SRAM Liberty and the capacitance factor that sign-off applies to the
# kit's nominal extraction model.
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", "slow_1p08V_125C", 1.12),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C", "typ_1p20V_25C", 1.0),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m40C", "fast_1p32V_m55C", 0.88),
}


def fail(message):
    sys.exit(f"handoff: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def tcl_dict(pairs):
    return " ".join("{" + str(key) + "} {" + str(value) + "}" for key, value in pairs)


class Runner:
    def __init__(self, cpus, work):
        self.cpus = cpus
        self.work = work

    def run(self, name, command, env, allowed=()):
        log = self.work / f"{name}.log"
        log.parent.mkdir(parents=True, exist_ok=True)
        # The constraints leave the test controls free when the flow's variable is set, and the
        # hand-off views need them held.
        full = dict(os.environ)
        full.pop("RAST_TEST_CONTROLS_FREE", None)
        full.update(env)
        with open(log, "w") as stream:
            result = subprocess.run(["taskset", "-c", self.cpus, *command], env=full, stdout=stream,
                                    stderr=subprocess.STDOUT)
        lines = log.read_text(errors="replace").splitlines()
        flagged = [line for line in lines if re.search(r"\[(ERROR|WARNING)|^(Error|Warning)\b", line)
                   and not any(code in line for code in allowed)]
        if result.returncode or flagged:
            shown = "\n  ".join((flagged or lines)[-12:])
            fail(f"{name} {'exited with ' + str(result.returncode) if result.returncode else 'warned'} "
                 f"(log {log}):\n  {shown}")
        return [line for line in lines if not line.startswith(("OpenROAD ", "Features ", "This program",
                                                                  "Components of"))]

    def openroad(self, name, script, env, allowed=()):
        return self.run(name, ["openroad", "-no_init", "-exit", str(script)], env, allowed)

    def sta(self, name, script, env):
        return self.run(name, ["sta", "-no_init", "-no_splash", "-exit", str(script)], env)


def resolve(value, variables, where):
    def replace(match):
        name = match.group(1)
        if name in variables:
            return variables[name]
        if name in os.environ:
            return os.environ[name]
        fail(f"{where}: ${name} is not set")
    path = re.sub(r"\$([A-Za-z_][A-Za-z0-9_]*)", replace, value)
    if any(mark in path for mark in "*?["):
        found = sorted(glob.glob(path))
        if not found:
            fail(f"{where}: {value} matches no file")
        return found
    return [path]


def read_modes(config, seen=None):
    seen = seen or set()
    if config in seen:
        fail(f"{config} includes itself")
    seen.add(config)
    if not os.path.isfile(config):
        fail(f"missing sign-off configuration {config}")
    with open(config, "rb") as stream:
        data = tomllib.load(stream)
    variables = {key: str(value) for key, value in data.get("vars", {}).items()}
    modes = []
    included = data.get("include", [])
    for other in [included] if isinstance(included, str) else included:
        modes += read_modes(resolve(other, variables, config)[0], seen)
    for mode in data.get("mode", []):
        files = [path for sdc in mode.get("sdc", []) for path in resolve(sdc, variables, config)]
        modes.append({"name": mode["name"], "sdc": files, "vars": mode.get("vars", {})})
    return modes


def configuration_name(config):
    with open(config, "rb") as stream:
        data = tomllib.load(stream)
    variables = {key: str(value) for key, value in data.get("vars", {}).items()}
    return resolve(data.get("name", pathlib.Path(config).stem), variables, config)[0]


# An ECO configuration lists the frozen database among its inputs too, so a run counts only under
# the level's own configuration name.
def passing_runs(odb, design, name, runs, check):
    digest = sha256(odb)
    for report in sorted(pathlib.Path(runs).glob("*/report.json")):
        data = json.loads(report.read_text())
        if data.get("top") != design or data.get("name") != name:
            continue
        if digest not in [value for path, value in data.get("inputs", {}).items() if path.endswith(".odb")]:
            continue
        if data.get("checks", {}).get(check, {}).get("status") == "pass":
            yield report, data


def latest(found):
    if not found:
        return None
    return max(found, key=lambda entry: entry[0])[1:]


def signoff_parasitics(odb, design, name, runs):
    found = []
    for report, data in passing_runs(odb, design, name, runs, "parasitics"):
        spefs = {corner: report.parent / "parasitics" / f"{names[0]}.spef" for corner, names in CORNERS.items()}
        if all(spef.is_file() for spef in spefs.values()):
            found.append((report.stat().st_mtime, report.parent, data, spefs))
    return latest(found)


# The supply netlist is held to the database that sign-off's LVS compared with the GDS. A run counts
# when its LVS passed on exactly this database, and its exported copy of that database is read.
def signoff_lvs(odb, design, name, runs):
    found = []
    for report, _ in passing_runs(odb, design, name, runs, "lvs"):
        compared = report.parent / "layout" / "final.odb"
        if compared.is_file():
            found.append((report.stat().st_mtime, report.parent, compared))
    return latest(found)


class Build:
    def __init__(self, args):
        self.args = args
        self.out = pathlib.Path(args.out) / args.build
        self.runner = Runner(args.cpus, pathlib.Path(args.out) / "work" / args.build)
        self.platform = pathlib.Path(args.platform)
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            fail("PDK_ROOT is not set")
        self.sram = pathlib.Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
        self.levels = {
            "rast_partition": {"results": pathlib.Path(args.partition), "config": args.partition_signoff},
            "rast_top": {"results": pathlib.Path(args.top), "config": args.top_signoff},
        }
        self.sources = []

    def cell_libs(self, corner):
        _, cells, sram, _ = CORNERS[corner]
        return [self.platform / "lib" / f"sg13g2_stdcell_{cells}.lib", self.sram / "lib" / f"{SRAM}_{sram}.lib"]

    def check_inputs(self):
        missing = []
        for design, level in self.levels.items():
            for suffix in ("odb", "gds"):
                path = level["results"] / f"6_final.{suffix}"
                if not path.is_file():
                    missing.append(f"{path} ({design} final {suffix.upper()})")
        if self.args.optional and len(missing) == 2 * len(self.levels):
            print(f"handoff: no {self.args.build} build ({', '.join(missing)}), its views are not written")
            return False
        views = pathlib.Path(self.args.views) / "6_final.odb"
        files = [views, self.platform / "lef" / "sg13g2_tech.lef", self.platform / "lef" / "sg13g2_stdcell.lef",
                 self.sram / "lef" / f"{SRAM}.lef", self.platform / "sg13g2.map", PARTITION_VIEWS,
                 self.args.partition_signoff, self.args.top_signoff,
                 pathlib.Path(self.args.kit_lef) / "sg13g2_tech.lef", pathlib.Path(self.args.kit_lef) / "sg13g2_stdcell.lef"]
        files += [lib for corner in CORNERS for lib in self.cell_libs(corner)]
        missing += [str(path) for path in files if not os.path.isfile(path)]
        if missing:
            fail(f"the {self.args.build} build is missing inputs:\n  " + "\n  ".join(missing))
        for level in self.levels.values():
            level["modes"] = read_modes(level["config"])
            level["name"] = configuration_name(level["config"])
            if not level["modes"]:
                fail(f"{level['config']} defines no mode")
            for mode in level["modes"]:
                for sdc in mode["sdc"]:
                    if not os.path.isfile(sdc):
                        fail(f"mode {mode['name']} of {level['config']} names {sdc}, which is missing")
        partition_odb = self.levels["rast_partition"]["results"] / "6_final.odb"
        if sha256(views) != sha256(partition_odb):
            fail(f"the top was built with the partition in {views}, which differs from {partition_odb}")
        return True

    def note(self, level, file, source):
        self.sources.append((f"{level}/{file}", source))

    def parasitics(self, design, odb, directory):
        found = signoff_parasitics(odb, design, self.levels[design]["name"], self.args.signoff_runs)
        spefs = {corner: directory / f"{design}_{corner}.spef" for corner in CORNERS}
        if found:
            run, report, files = found
            for corner, spef in spefs.items():
                shutil.copyfile(files[corner], spef)
                self.note(design, spef.name, f"sign-off run {run} (signoff {report.get('version')}, "
                          f"{report.get('verdict')}), parasitics/{files[corner].name}")
            return spefs
        rules = self.args.rules
        if not os.path.isfile(rules):
            fail(f"no sign-off parasitics of {odb} in {self.args.signoff_runs}, and no extraction rules {rules}")
        scales = [(spefs[corner], CORNERS[corner][3]) for corner in ("typ", "slow", "fast")]
        self.runner.openroad(f"{design}/extract", HERE / "extract.tcl", {
            "HANDOFF_DB": str(odb), "HANDOFF_RULES": str(rules),
            "HANDOFF_CORNER_SCALE": " ".join(f"{spef} {scale}" for spef, scale in scales)})
        for spef, scale in scales:
            self.note(design, spef.name, f"extract_parasitics on {odb} with {rules}, capacitance times {scale}")
        return spefs

    def corner_libs(self, corner, directory):
        libs = self.cell_libs(corner)
        if directory:
            libs.append(directory / f"rast_partition_{corner}.lib")
        return libs

    def level(self, design):
        level = self.levels[design]
        odb = level["results"] / "6_final.odb"
        digest = sha256(odb)[:12]
        directory = self.out / design
        directory.mkdir(parents=True)
        work = self.runner.work / design
        modes = level["modes"]
        model_sdc = modes[0]["sdc"]
        partition = self.out / "rast_partition" if design == "rast_top" else None

        shutil.copyfile(level["results"] / "6_final.gds", directory / f"{design}.gds")
        self.note(design, f"{design}.gds", f"copy of {level['results'] / '6_final.gds'}")
        spefs = self.parasitics(design, odb, directory)

        # TIMING VIEWS AND ABSTRACT
        for corner in CORNERS:
            if design == "rast_partition":
                source = work / corner
                source.mkdir(parents=True)
                (source / "6_final.odb").symlink_to(odb.resolve())
                (source / "6_final.spef").symlink_to(spefs[corner].resolve())
                if len(model_sdc) != 1:
                    fail(f"partition_views.tcl takes one SDC, and mode {modes[0]['name']} has {len(model_sdc)}")
                self.runner.openroad(f"{design}/views_{corner}", PARTITION_VIEWS, {
                    "VIEW_CORNER": corner, "VIEW_SOURCE": str(source), "VIEW_OUT": str(source),
                    "VIEW_PLATFORM": str(self.platform), "VIEW_SDC": model_sdc[0]})
                shutil.copyfile(source / f"rast_partition_{corner}.lib", directory / f"rast_partition_{corner}.lib")
                if corner == "slow":
                    shutil.copyfile(source / "rast_partition.lef", directory / "rast_partition.lef")
            else:
                (work / corner).mkdir(parents=True, exist_ok=True)
                self.runner.openroad(f"{design}/model_{corner}", HERE / "timing_model.tcl", {
                    "HANDOFF_LIBS": tcl_list(self.corner_libs(corner, partition)), "HANDOFF_DB": str(odb),
                    "HANDOFF_SPEF": str(spefs[corner]), "HANDOFF_WORK": str(work / corner),
                    "HANDOFF_SDC": tcl_list(model_sdc), "HANDOFF_LIBRARY": f"{design}_{corner}",
                    "HANDOFF_LIB": str(directory / f"{design}_{corner}.lib")})
            self.note(design, f"{design}_{corner}.lib", f"write_timing_model on {odb} ({digest}) with "
                      f"{design}_{corner}.spef and {' '.join(model_sdc)}, test controls free, no driving cell")
            if design == "rast_top":
                self.note(design, f"{design}_{corner}_min.lib", f"{design}_{corner}.lib with the earliest "
                          "clock-to-output arrivals, for read_liberty -min")

        corner_libs = tcl_dict((corner, tcl_list(self.corner_libs(corner, partition))) for corner in CORNERS)
        corner_spefs = tcl_dict((corner, spefs[corner]) for corner in CORNERS)

        # CONSTRAINTS
        # The top also gets an SDC for the chip, which reads it with the abstract and Liberty view alone.
        for mode in modes:
            sdc = directory / f"{design}_{mode['name']}.sdc"
            chip = directory / f"{design}_{mode['name']}_chip.sdc"
            env = {"HANDOFF_DB": str(odb), "HANDOFF_CORNER_LIBS": corner_libs, "HANDOFF_CORNER_SPEF": corner_spefs,
                   "HANDOFF_MODE_VARS": tcl_dict(mode["vars"].items()), "HANDOFF_SDC": tcl_list(mode["sdc"]),
                   "HANDOFF_OUT": str(sdc)}
            if design == "rast_top":
                env["HANDOFF_CHIP_OUT"] = str(chip)
            self.runner.openroad(f"{design}/sdc_{mode['name']}", HERE / "constraints.tcl", env)
            self.note(design, sdc.name, f"write_sdc after {' '.join(mode['sdc'])} on {odb} ({digest}), "
                      "clock tree built, all corners")
            if design == "rast_top":
                self.note(design, chip.name, f"{sdc.name} without reference pins, drivers, loads, derates, "
                          "clock propagation and the exceptions inside the block")

        # NETLISTS, PIN ORDER, TOP ABSTRACT
        lines = self.runner.openroad(f"{design}/physical", HERE / "physical.tcl", {
            "HANDOFF_DB": str(odb), "HANDOFF_OUT": str(directory), "HANDOFF_WORK": str(work),
            "HANDOFF_ABSTRACT": "1" if design == "rast_top" else "0"})
        print("\n".join(f"  {line}" for line in lines if line.strip()))
        self.note(design, f"{design}.v", f"write_verilog on {odb} ({digest}), no supply pins, physical-only cells left out")
        self.note(design, f"{design}.pg.v", f"write_verilog -include_pwr_gnd on {odb} ({digest}), every instance")
        self.note(design, f"{design}_pins.csv", f"signal pins of {odb} ({digest})")
        if design == "rast_top":
            self.note(design, f"{design}.lef", f"write_abstract_lef -bloat_occupied_layers on {odb} ({digest}), "
                      "supply pins and TopMetal1 blockage from the TopMetal1 supply shapes")
        else:
            self.note(design, f"{design}.lef", f"partition_views.tcl on {odb} ({digest})")

    def check(self, design):
        directory = self.out / design
        work = self.runner.work / design
        partition = self.out / "rast_partition" if design == "rast_top" else None
        print(f"{self.args.build} {design}: reading the views back")

        lines = self.runner.openroad(f"{design}/check_library", HERE / "check_library.tcl", {
            "HANDOFF_DESIGN": design, "HANDOFF_TECH_LEF": str(self.platform / "lef" / "sg13g2_tech.lef"),
            "HANDOFF_LEF": str(directory / f"{design}.lef"), "HANDOFF_PINS": str(directory / f"{design}_pins.csv"),
            "HANDOFF_CORNER_LIB": tcl_dict((corner, directory / f"{design}_{corner}.lib") for corner in CORNERS),
            **({"HANDOFF_CORNER_MIN_LIB": tcl_dict((corner, directory / f"{design}_{corner}_min.lib")
                                                   for corner in CORNERS)} if design == "rast_top" else {})})
        print("\n".join(f"  {line}" for line in lines if not line.startswith("[INFO")))

        corner_libs = tcl_dict((corner, tcl_list(self.corner_libs(corner, partition))) for corner in CORNERS)
        corner_spefs = tcl_dict((corner, directory / f"{design}_{corner}.spef") for corner in CORNERS)
        for mode in self.levels[design]["modes"]:
            lines = self.runner.sta(f"{design}/check_netlist_{mode['name']}", HERE / "check_netlist.tcl", {
                "HANDOFF_DESIGN": design, "HANDOFF_NETLIST": str(directory / f"{design}.v"),
                "HANDOFF_CORNER_LIBS": corner_libs, "HANDOFF_CORNER_SPEF": corner_spefs,
                "HANDOFF_PINS": str(directory / f"{design}_pins.csv"),
                "HANDOFF_SDC": str(directory / f"{design}_{mode['name']}.sdc")})
            print("\n".join(f"  {line}" for line in lines))

        lefs = [self.platform / "lef" / "sg13g2_stdcell.lef", self.sram / "lef" / f"{SRAM}.lef"]
        if partition:
            lefs.append(partition / "rast_partition.lef")
        lines = self.runner.openroad(f"{design}/check_supply", HERE / "check_supply.tcl", {
            "HANDOFF_DESIGN": design, "HANDOFF_NETLIST": str(directory / f"{design}.pg.v"),
            "HANDOFF_TECH_LEF": str(self.platform / "lef" / "sg13g2_tech.lef"), "HANDOFF_LEFS": tcl_list(lefs)},
            allowed=("ORD-2011",))
        print("\n".join(f"  {line}" for line in lines if not line.startswith(("[INFO", "[WARNING ORD-2011"))))

        lines = self.runner.run(f"{design}/check_gds", [os.environ.get("PYTHON_EXE", "python3"),
                                str(HERE / "check_gds.py"), str(directory / f"{design}.gds"),
                                str(directory / f"{design}.lef"), design, str(self.platform / "sg13g2.map")], {})
        print("\n".join(f"  {line}" for line in lines))

        # SUPPLY NETLIST AGAINST SIGN-OFF'S LVS
        odb = self.levels[design]["results"] / "6_final.odb"
        found = signoff_lvs(odb, design, self.levels[design]["name"], self.args.signoff_runs)
        if not found:
            fail(f"no sign-off run in {self.args.signoff_runs} passed LVS on {odb}, so {design}.pg.v "
                 "cannot be held to the netlist that LVS compared")
        run, compared = found
        self.runner.openroad(f"{design}/connectivity_handed", HERE / "connectivity.tcl", {
            "HANDOFF_DESIGN": design, "HANDOFF_NETLIST": str(directory / f"{design}.pg.v"),
            "HANDOFF_TECH_LEF": str(self.platform / "lef" / "sg13g2_tech.lef"), "HANDOFF_LEFS": tcl_list(lefs),
            "HANDOFF_CONNECTIVITY": str(work / "connectivity_handed.txt")}, allowed=("ORD-2011",))
        self.runner.openroad(f"{design}/connectivity_signoff", HERE / "connectivity.tcl", {
            "HANDOFF_DB": str(compared), "HANDOFF_CONNECTIVITY": str(work / "connectivity_signoff.txt")})
        lines = self.runner.run(f"{design}/compare_netlist", [os.environ.get("PYTHON_EXE", "python3"),
                                str(HERE / "compare_netlist.py"), str(work / "connectivity_handed.txt"),
                                str(work / "connectivity_signoff.txt"), f"the database of LVS in {run}"], {})
        print("\n".join(f"  {line}" for line in lines))

        if design == "rast_top":
            self.chip_read(design)

    # The top is read as a chip reads a hard macro: the kit's LEF, the abstract placed in a wrapper,
    # the Liberty views (max and min) of one corner and the chip-level SDC of one mode a session.
    def chip_read(self, design):
        directory = self.out / design
        work = self.runner.work / design / "chip"
        kit = pathlib.Path(self.args.kit_lef)
        failures = []
        for corner in ("slow", "fast"):
            for mode in self.levels[design]["modes"]:
                name = f"{corner}_{mode['name']}"
                slack = work / f"slack_{name}.csv"
                slack.unlink(missing_ok=True)
                try:
                    lines = self.runner.openroad(f"{design}/chip_read_{name}", HERE / "chip_read.tcl", {
                        "HANDOFF_DESIGN": design, "HANDOFF_CORNER": corner, "HANDOFF_MODE": mode["name"],
                        "HANDOFF_WORK": str(work / name), "HANDOFF_TECH_LEF": str(kit / "sg13g2_tech.lef"),
                        "HANDOFF_CELL_LEF": str(kit / "sg13g2_stdcell.lef"),
                        "HANDOFF_LEF": str(directory / f"{design}.lef"),
                        "HANDOFF_LIBS": tcl_list([self.cell_libs(corner)[0], directory / f"{design}_{corner}.lib"]),
                        "HANDOFF_MIN_LIBS": str(directory / f"{design}_{corner}_min.lib"),
                        "HANDOFF_SDC": str(directory / f"{design}_{mode['name']}_chip.sdc"),
                        "HANDOFF_SLACK": str(slack)})
                    print("\n".join(f"  {line}" for line in lines if line.startswith(("macro:", "global route:",
                                                                                       "liberty:", "constraints:"))))
                except SystemExit as error:
                    failures.append(str(error.code))
                if slack.is_file():
                    print(f"  chip timing {corner} {mode['name']}, worst slack per port group in ns ({slack}):")
                    print("\n".join(f"    {line}" for line in slack.read_text().splitlines()[1:]))
        # Every corner and mode is read before a failure stops the target, so that every fault is printed.
        if failures:
            sys.exit("\n".join(failures))

    def make(self):
        if not self.check_inputs():
            return
        if self.args.check_only:
            for design in self.levels:
                self.check(design)
            print(f"handoff: {self.args.build} views in {self.out} read back")
            return
        if self.out.exists():
            shutil.rmtree(self.out)
        if self.runner.work.exists():
            shutil.rmtree(self.runner.work)
        for design in self.levels:
            print(f"{self.args.build} {design}: writing views into {self.out / design}")
            self.level(design)
        for design in self.levels:
            self.check(design)
        with open(self.out / "sources.csv", "w") as stream:
            stream.write("file,source\n")
            for file, source in self.sources:
                stream.write(f"{file},\"{source}\"\n")
        print(f"handoff: {self.args.build} views in {self.out}, sources in {self.out / 'sources.csv'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--partition-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--signoff-runs", default="build/signoff")
    parser.add_argument("--kit-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cpus", default="12-13")
    parser.add_argument("--optional", action="store_true")
    parser.add_argument("--check-only", action="store_true")
    Build(parser.parse_args()).make()


if __name__ == "__main__":
    main()
