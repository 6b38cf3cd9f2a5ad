#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import sys
import tomllib

BLOCK = "bergamot_rdo"
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
DIGEST_CACHE = {}

failures = []


def report(item, passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")
    if not passed:
        failures.append(item)
    return passed


def digest(path):
    path = os.path.realpath(path)
    if path not in DIGEST_CACHE:
        sha = hashlib.sha256()
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 22), b""):
                sha.update(chunk)
        DIGEST_CACHE[path] = sha.hexdigest()
    return DIGEST_CACHE[path]


def view_of(name):
    """The view that a file of the set stands for, from its name."""
    patterns = [
        (rf"^{BLOCK}\.gds$", lambda match: "gds"),
        (rf"^{BLOCK}\.lef$", lambda match: "lef"),
        (rf"^{BLOCK}\.v$", lambda match: "netlist"),
        (rf"^{BLOCK}_(ss|tt|ff)\.lib$", lambda match: f"liberty/{CORNERS[match[1]]}"),
        (rf"^{BLOCK}_(ss|tt|ff)\.spef$", lambda match: f"spef/{CORNERS[match[1]]}"),
        (rf"^{BLOCK}_(\w+)_(ss|tt|ff)\.sdc$", lambda match: f"sdc/{match[1]}/{CORNERS[match[2]]}"),
    ]
    for pattern, view in patterns:
        match = re.match(pattern, name)
        if match:
            return view(match)
    return None


class Run:
    def __init__(self, arguments):
        self.root = os.path.realpath(arguments.root)
        self.database = arguments.database
        self.signoff = arguments.signoff
        self.column_signoff = arguments.column_signoff
        self.folder = arguments.folder
        self.files = []
        for entry in arguments.files:
            name, _, source = entry.partition("=")
            view = view_of(name)
            if not source or view is None:
                sys.exit(f"handoff_manifest: cannot read the entry '{entry}'")
            self.files.append((name, view, source))

    def relative(self, path):
        real = os.path.realpath(path)
        link = os.path.realpath(os.path.join(self.root, "build"))
        if real.startswith(link + os.sep):
            return os.path.join("build", os.path.relpath(real, link))
        return os.path.relpath(real, self.root)

    def source_database(self, view):
        """Views and layout files come from the database itself, SPEF and
        SDC from the sign-off run's export of it."""
        if view.startswith(("spef/", "sdc/")):
            return self.relative(os.path.join(self.signoff, "layout", "final.odb"))
        return self.relative(self.database)

    def read_report(self, folder, item):
        path = os.path.join(folder, "report.json")
        try:
            with open(path) as handle:
                return json.load(handle)
        except (OSError, ValueError) as error:
            report(item, False, f"cannot read {self.relative(path)}: {error}")
            return None

    # BLOCK SIGN-OFF
    def block_signoff(self):
        """The block's sign-off run must be of this database and of the
        committed constraints."""
        if not os.path.isfile(self.database):
            report("signoff", False, f"missing database {self.relative(self.database)}")
            return None
        found = self.read_report(self.signoff, "signoff")
        if found is None:
            return None
        where = self.relative(os.path.join(self.signoff, "report.json"))
        report("signoff", found.get("verdict") in ("PASS", "OPEN"),
               f"{where} of {found.get('name')} says {found.get('verdict')}")
        inputs = found.get("inputs", {})
        database_sha = digest(self.database)
        read = [path for path, sha in inputs.items() if path.endswith(".odb") and sha == database_sha]
        report("signoff", bool(read),
               f"the run read {self.relative(self.database)}" if read
               else f"the run read no database equal to {self.relative(self.database)}")

        # Both modes read the committed SDC, and the run's effective SDC stands
        # for it only while the file is unchanged.
        try:
            with open(os.path.join(self.root, "signoff", f"{BLOCK}.toml"), "rb") as handle:
                modes = {mode["name"]: mode.get("sdc", []) for mode in tomllib.load(handle).get("mode", [])}
        except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
            report("constraints", False, f"cannot read the modes of signoff/{BLOCK}.toml: {error}")
            modes = {}
        wanted = sorted({view.split("/")[1] for _, view, _ in self.files if view.startswith("sdc/")})
        for mode in wanted:
            if mode not in modes:
                report("constraints", False, f"signoff/{BLOCK}.toml has no mode {mode}")
                continue
            for sdc in modes[mode]:
                path = os.path.join(self.root, sdc)
                if not os.path.isfile(path):
                    report("constraints", False, f"mode {mode}: missing {sdc}")
                elif inputs.get(sdc) != digest(path):
                    report("constraints", False, f"mode {mode}: {sdc} differs from the file that the run read")
                else:
                    report("constraints", True, f"mode {mode}: {sdc} is the file that the run read")
        return found

    def check_status(self, found, check, item):
        status = found.get("checks", {}).get(check, {}).get("status")
        return report(item, status == "pass", f"sign-off check {check} says {status}")

    # WRITE
    def write(self):
        found = self.block_signoff()
        if failures:
            print(f"handoff_manifest: nothing written, {len(failures)} failures")
            return 1

        # The earlier set stays until the sign-off run is shown to fit.
        if os.path.isdir(self.folder) and os.listdir(self.folder):
            if not os.path.isfile(os.path.join(self.folder, "MANIFEST")):
                report("files", False, f"{self.relative(self.folder)} holds no MANIFEST and is left as it is")
                return 1
            shutil.rmtree(self.folder)
        os.makedirs(self.folder, exist_ok=True)
        rows = []
        for name, view, source in self.files:
            if not os.path.isfile(source):
                report("files", False, f"{name}: missing source {self.relative(source)}")
                continue
            # A file of an earlier set may be linked from elsewhere.
            target = os.path.join(self.folder, name)
            if os.path.lexists(target):
                os.remove(target)
            shutil.copyfile(source, target)
            sha = digest(source)
            DIGEST_CACHE.pop(os.path.realpath(target), None)
            if report("files", digest(target) == sha, f"{name} copied from {self.relative(source)}"):
                rows.append((name, view, sha, self.relative(source), self.source_database(view)))
        if failures:
            print(f"handoff_manifest: no MANIFEST, {len(failures)} failures")
            return 1

        width = max(len(row[0]) for row in rows)
        views = max(len(row[1]) for row in rows)
        with open(os.path.join(self.folder, "MANIFEST"), "w") as handle:
            handle.write(f"# Hand-off set of {BLOCK}\n")
            handle.write(f"database {self.relative(self.database)} {digest(self.database)}\n")
            handle.write(f"signoff {self.relative(os.path.join(self.signoff, 'report.json'))} {found.get('verdict')}\n")
            handle.write("# SPEF and SDC come from the sign-off run's export of the database, layout/final.odb\n")
            handle.write("# SDC times are in ns and capacitances in fF, while the Liberty files are in ps\n")
            handle.write(f"# {'file':<{width - 2}} {'view':<{views}} {'sha256':<64} source database\n")
            for name, view, sha, source, database in rows:
                handle.write(f"{name:<{width}} {view:<{views}} {sha} {source} {database}\n")
        print(f"handoff_manifest: {len(rows)} files and MANIFEST in {self.relative(self.folder)}")
        return 0

    # CHECK
    def read_manifest(self):
        path = os.path.join(self.folder, "MANIFEST")
        if not os.path.isfile(path):
            report("manifest", False, f"missing {self.relative(path)}")
            return None, {}
        database = None
        rows = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "database" and len(words) == 3:
                    database = words[1:]
                elif words[0] == "signoff" and len(words) == 3:
                    pass
                elif len(words) == 5 and re.fullmatch(r"[0-9a-f]{64}", words[2]):
                    rows[words[0]] = words[1:]
                else:
                    report("manifest", False, f"line {number} cannot be read: {line.strip()}")
        return database, rows

    def check(self):
        found = self.block_signoff()
        database, rows = self.read_manifest()
        if database is not None:
            report("manifest", database == [self.relative(self.database), digest(self.database)],
                   f"the MANIFEST names {database[0]} ({database[1][:12]})")
        elif os.path.isfile(os.path.join(self.folder, "MANIFEST")):
            report("manifest", False, "the MANIFEST names no database")

        expected = {name for name, _, _ in self.files}
        present = set(os.listdir(self.folder)) - {"MANIFEST"} if os.path.isdir(self.folder) else set()
        for name in sorted(present - expected):
            report("files", False, f"{name} is not a file of the set")
        for name in sorted(set(rows) - expected):
            report("manifest", False, f"{name} is not a file of the set")

        for name, view, source in self.files:
            path = os.path.join(self.folder, name)
            if not os.path.isfile(path):
                report("files", False, f"{name}: missing")
                continue
            sha = digest(path)
            if name not in rows:
                report("manifest", False, f"{name}: no row")
            else:
                listed_view, listed_sha, listed_source, _ = rows[name]
                report("manifest", (listed_view, listed_sha, listed_source) == (view, sha, self.relative(source)),
                       f"{name}: {listed_view} {listed_sha[:12]} from {listed_source}")
            if not os.path.isfile(source):
                report("files", False, f"{name}: missing source {self.relative(source)}")
            else:
                report("files", sha == digest(source), f"{name} {'equals' if sha == digest(source) else 'differs from'} {self.relative(source)}")

        if found is not None:
            self.check_block(found)
        self.check_column()
        verdict = "FAIL" if failures else "PASS"
        print(f"handoff_manifest: {verdict}, {len(self.files)} files in {self.relative(self.folder)}, {len(failures)} failures")
        return 1 if failures else 0

    # AGAINST THE BLOCK'S SIGN-OFF
    def check_block(self, found):
        by_view = {view: name for name, view, _ in self.files}
        inputs = found.get("inputs", {})

        # The equivalence check reads the netlist that the run writes from the
        # database, not a file of the flow, so the hand-off netlist must equal it.
        name = by_view.get("netlist")
        proved = os.path.join(self.signoff, "layout", "final.v")
        command = os.path.join(self.signoff, "netlist", "final.log.cmd")
        if name:
            self.check_status(found, "equiv", "netlist")
            try:
                with open(command) as handle:
                    read = os.path.realpath(proved) in {os.path.realpath(path) for path in re.findall(r'read_verilog\s+"?([^";\s]+)', handle.read())}
            except OSError:
                read = False
            report("netlist", read, f"the equivalence run read {self.relative(proved)}" if read
                   else f"{self.relative(command)} does not show the equivalence run reading {self.relative(proved)}")
            path = os.path.join(self.folder, name)
            if os.path.isfile(path) and os.path.isfile(proved):
                report("netlist", digest(path) == digest(proved),
                       f"{name} {'equals' if digest(path) == digest(proved) else 'differs from'} the proved {self.relative(proved)}")
            else:
                report("netlist", False, f"cannot compare {name} with {self.relative(proved)}")

        name = by_view.get("gds")
        if name:
            self.check_status(found, "drc", "gds")
            self.check_status(found, "lvs", "gds")
            path = os.path.join(self.folder, name)
            if os.path.isfile(path):
                judged = [input for input, sha in inputs.items() if input.endswith(".gds") and sha == digest(path)]
                report("gds", bool(judged), f"{name} is {'the' if judged else 'not the'} GDS that the run judged")
            else:
                report("gds", False, f"cannot compare {name} with the GDS that the run judged")

        spefs = [view for view in by_view if view.startswith("spef/")]
        if spefs:
            self.check_status(found, "parasitics", "spef")
            items = {item["name"]: item["status"] for item in found.get("checks", {}).get("parasitics", {}).get("items", [])}
            for view in spefs:
                corner = view.split("/")[1]
                report("spef", items.get(corner) == "pass", f"{by_view[view]}: parasitics item {corner} says {items.get(corner)}")

        if any(view.startswith("sdc/") for view in by_view):
            for check in ("sdc", "slack", "constrained", "exceptions"):
                self.check_status(found, check, "sdc")

    # AGAINST THE COLUMN'S SIGN-OFF
    def check_column(self):
        """The abstract and the Liberty views are judged where the column
        places the copies: macros holds them to the layout and to each
        other. That holds for the set only if the column read these files."""
        named = [(name, view) for name, view, _ in self.files if view == "lef" or view.startswith("liberty/")]
        if not named:
            return
        found = self.read_report(self.column_signoff, "column")
        if found is None:
            return
        where = self.relative(os.path.join(self.column_signoff, "report.json"))
        report("column", found.get("verdict") in ("PASS", "OPEN"), f"{where} of {found.get('name')} says {found.get('verdict')}")
        items = {item["name"]: item["status"] for item in found.get("checks", {}).get("macros", {}).get("items", [])}
        for item in (f"lef/{BLOCK}", f"liberty/{BLOCK}", f"model/{BLOCK}"):
            report("column", items.get(item) == "pass", f"macros:{item} says {items.get(item)}")
        inputs = found.get("inputs", {})
        for name, view in named:
            path = os.path.join(self.folder, name)
            read = [input for input in inputs if os.path.basename(input) == name]
            if not read:
                report("column", False, f"{name}: the column's run read no file of that name")
            elif not os.path.isfile(path):
                report("column", False, f"{name}: missing")
            else:
                same = all(inputs[input] == digest(path) for input in read)
                report("column", same, f"{name} {'equals' if same else 'differs from'} the column's {read[0]}")


def main():
    parser = argparse.ArgumentParser(description="Writes the block's hand-off set with its MANIFEST, or holds a set to it, its sources and the sign-off runs.")
    parser.add_argument("--root", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--column-signoff", required=True)
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("folder")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    run = Run(arguments)
    sys.exit(run.write() if arguments.action == "write" else run.check())


if __name__ == "__main__":
    main()
