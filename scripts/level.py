# Level inputs of the own checks

import json
import os
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT = "pictor"


def design_file(name):
    """The design file of a level: the first part's at the top, every other part's under designs/."""
    return ROOT / "design.json" if name == DEFAULT else ROOT / "designs" / f"{name}.json"


def known_levels():
    return {DEFAULT} | {path.stem for path in (ROOT / "designs").glob("*.json")}


class Level:
    """Block, build folder, design file, sign-off configuration and chip name of one part."""

    def __init__(self, name, build=None):
        self.name = name
        # Take the environment's folders only when they belong to this level
        inherited = os.environ.get("BLOCK", DEFAULT) == name
        self.build = Path(build or (inherited and os.environ.get("BUILD_DIR")) or f"build/{name}")
        self.design_file = Path((inherited and os.environ.get("DESIGN_JSON")) or design_file(name))
        if not self.design_file.is_absolute() and not self.design_file.exists():
            self.design_file = ROOT / self.design_file
        if not self.design_file.exists():
            raise SystemExit(f"FAIL level {name} has no design file {self.design_file}")
        self.design = json.loads(self.design_file.read_text())
        self.top = self.design["top"]
        self.bench_top = self.design["bench"]["top"]
        self.config = Path(f"signoff/{name}.toml")
        self.signoff = Path(f"build/signoff/{name}")
        self.checks = Path(f"build/checks/{name}")

    def announce(self, tool, **files):
        """Print the level and the files that the check reads."""
        print(f"{tool}: level {self.name}, chip {self.top}, design file {relative(self.design_file)}, "
              f"build folder {self.build}", flush=True)
        for role, path in files.items():
            print(f"{tool}: {role.replace('_', ' ')} {path}", flush=True)

    def foreign(self, name):
        """Why a database or netlist top belongs to another part, or None."""
        if name != self.top and name in known_levels():
            return f"holds the top {name}, not {self.top} of level {self.name}"
        return None

    def netlist_fault(self, path):
        """Why a netlist is not this level's, or None."""
        tops = re.findall(r"^module\s+\\?(\S+?)\s*[(;]", Path(path).read_text(), flags=re.M)
        if self.top not in tops:
            return f"{path} has no module {self.top} of level {self.name}"
        others = sorted(set(tops) & (known_levels() - {self.top}))
        if others:
            return f"{path} holds {', '.join(others)} beside {self.top} of level {self.name}"
        return None


def relative(path):
    path = Path(path)
    try:
        return path.resolve().relative_to(ROOT)
    except ValueError:
        return path


def add_argument(parser):
    parser.add_argument("--level", default=os.environ.get("BLOCK", DEFAULT),
                        help=f"part to check ({', '.join(sorted(known_levels()))})")
    parser.add_argument("--build", help="the level's build folder, by default build/LEVEL")


def from_arguments(arguments):
    return Level(arguments.level, arguments.build)
