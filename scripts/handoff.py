#!/usr/bin/env python3
# Hand-off set from the closing layout
#
#   RUN_NAME=route-13 python3 scripts/handoff.py --build build/pictor --signoff build/signoff/pictor --out build/handoff/pictor
import argparse
import datetime
import hashlib
import importlib.util
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RUN_NAME_DEFAULT = "local"
MANIFEST = "manifest.json"


def log(text):
    print(f"handoff: {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def relative(path):
    try:
        return str(Path(path).resolve().relative_to(ROOT))
    except ValueError:
        return str(path)


def check_layout(gds, chip):
    """The chip's top cell, the seal ring cell and fill on every layer that the flow fills, in the final layout."""
    import klayout.db as db

    spec = importlib.util.spec_from_file_location("gds_flow", ROOT / "flow" / "lib" / "gds.py")
    flow = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(flow)
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    problems = []
    if top.name != chip:
        problems.append(f"{gds} has the top cell {top.name}, not {chip}")
    rings = [inst.cell.name for inst in top.each_inst() if "sealring" in inst.cell.name.lower()]
    if not rings:
        problems.append(f"{gds} has no seal ring in {top.name}")
    counts = {}
    for name, number in [(entry[0], entry[1]) for entry in flow.METAL_FILL] + [("Activ", flow.ACTIV), ("GatPoly", flow.GATPOLY)]:
        index = layout.find_layer(number, flow.FILL_DATATYPE)
        counts[name] = top.shapes(index).size() if index is not None else 0
        if counts[name] == 0:
            problems.append(f"{gds} has no {name} fill ({number}/{flow.FILL_DATATYPE})")
    log(f"{gds}: seal ring {', '.join(rings) or 'missing'}, fill shapes " +
        ", ".join(f"{name} {count:,}" for name, count in counts.items()))
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/pictor", help="the flow's folder of the closing layout")
    parser.add_argument("--signoff", default="build/signoff/pictor", help="sign-off's output folder for that layout")
    parser.add_argument("--config", default="signoff/pictor.toml")
    parser.add_argument("--views", default="views/adc_dual10")
    parser.add_argument("--adc-gds", default="build/adc_dual10/adc_dual10.gds")
    parser.add_argument("--chip-views", default="build/handoff_views/pictor", help="folder of the chip's abstract and timing models")
    parser.add_argument("--spares", default=None, help="spare list of the closing layout (make spare-list)")
    parser.add_argument("--scan-chains", default=None, help="scan chain list of the closing layout's scan stage")
    parser.add_argument("--pad-list", default=None, help="the part's committed pad list (doc/pad_list.rst for pictor, "
                        "doc/pad_list_NAME.rst for another part)")
    parser.add_argument("--out", default="build/handoff/pictor")
    args = parser.parse_args()

    run_name = os.environ.get("RUN_NAME") or RUN_NAME_DEFAULT
    settings = tomllib.loads((ROOT / args.config).read_text())
    build, signoff, views = Path(args.build), Path(args.signoff), Path(args.views)

    # List the hand-off set as (place in the set, source)
    items = [("layout/6_final.gds", build / "6_final.gds"),
             ("netlist/6_final.v", build / "6_final.v"),
             ("reports/6_final_density.txt", build / "reports" / "6_final_density.txt"),
             ("reports/scan_chains.txt",
              Path(args.scan_chains) if args.scan_chains else build / "reports" / "scan_chains.txt")]
    spares = Path(args.spares) if args.spares else build / "reports" / "spares" / "spares.csv"
    items.append(("reports/spares.csv", spares))

    # Take the mask list of a metal-only revision, which sign-off holds to its frozen base
    if "frozen" in settings:
        items += [("reports/mask_list.csv", build / "reports" / "mask_list.csv"),
                  ("reports/mask_list.rst", build / "reports" / "mask_list.rst")]
    for mode in settings.get("mode", []):
        for sdc in mode["sdc"]:
            items.append((f"constraints/{Path(sdc).name}", Path(sdc)))
    corners = [corner["name"] for corner in settings.get("corner", [])]
    for corner in corners:
        items.append((f"parasitics/{corner}.spef", signoff / "parasitics" / f"{corner}.spef"))
    adc = "adc_dual10"
    items += [(f"{adc}/{adc}.lef", views / f"{adc}.lef")]
    items += [(f"{adc}/{adc}_{corner}.lib", views / f"{adc}_{corner}.lib") for corner in corners]
    items += [(f"{adc}/README.rst", views / "README.rst"),
              (f"{adc}/{adc}_model.sv", Path("tb") / f"{adc}_model.sv"),
              (f"{adc}/{adc}.sv", Path("rtl") / f"{adc}.sv"),
              (f"{adc}/{adc}.gds", Path(args.adc_gds)),
              ("doc/scan_test.rst", Path("doc") / "scan_test.rst")]
    chip, chip_views = settings.get("name", Path(args.config).stem), Path(args.chip_views)
    items += [(f"{chip}/{chip}.lef", chip_views / f"{chip}.lef")]
    items += [(f"{chip}/{chip}_{corner}.lib", chip_views / f"{chip}_{corner}.lib") for corner in corners]
    report_path = signoff / "report.json"
    odb = build / "6_final.odb"

    # Stop on any missing input before anything is written
    missing = [str(source) for _place, source in items if not source.is_file()]
    missing += [str(path) for path in (report_path, odb) if not path.is_file()]
    if not corners:
        missing.append(f"corners in {args.config}")
    if missing:
        for path in missing:
            log(f"missing {path}")
        log(f"FAIL, {len(missing)} inputs missing")
        return 1

    # Hold the layout, its constraints and the ADC's abstract and timing views to the files that
    # sign-off judged; any other file that differs is only noted, in the log and the manifest
    report = json.loads(report_path.read_text())
    judged = report.get("inputs", {})
    problems, agreement = [], {}
    for place, source in items + [("layout/6_final.odb", odb)]:
        key = relative(source)
        if signoff.resolve() in source.resolve().parents:
            agreement[place] = "written by sign-off"
            continue
        if key not in judged:
            agreement[place] = "not read by sign-off"
            continue
        agreement[place] = "as judged" if judged[key] == sha256(source) else "changed since sign-off"
        if agreement[place] == "as judged":
            continue
        if source.suffix in (".odb", ".sdc", ".lef", ".lib") or place == "layout/6_final.gds":
            problems.append(f"{key} is not the file that sign-off judged")
        elif source.suffix == ".gds":
            log(f"note: {key} differs from the copy that sign-off read (a GDS also records its write time)")
        else:
            log(f"note: {key} has changed since sign-off read it")
    for key in (relative(build / "6_final.gds"), relative(odb)):
        if key not in judged:
            problems.append(f"sign-off's report lists no {key}")

    # Take the spare list only from this layout, written after it
    written_from = re.match(r"# Spare cells of (.+?), written by ", spares.read_text())
    if not written_from or Path(written_from.group(1)).resolve() != odb.resolve():
        problems.append(f"{spares} is not the spare list of {odb}; run make spare-list")
    elif spares.stat().st_mtime < odb.stat().st_mtime:
        problems.append(f"{spares} is older than {odb}; run make spare-list")
    problems += check_layout(build / "6_final.gds", chip)
    if problems:
        for problem in problems:
            log(problem)
        log(f"FAIL, {len(problems)} problems")
        return 1
    log(f"sign-off verdict {report.get('verdict')} on this layout")

    # Read the commit of the checkout
    done = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    if done.returncode != 0:
        log(f"FAIL, git rev-parse: {done.stderr.strip()}")
        return 1
    commit = done.stdout.strip()

    # Empty the folder of an earlier hand-off, never any other folder
    out = Path(args.out)
    if out.exists() and any(out.iterdir()):
        if not (out / MANIFEST).exists():
            log(f"FAIL, {out} holds files but no {MANIFEST}, so it is not an earlier hand-off")
            return 1
        shutil.rmtree(out)
    out.mkdir(parents=True, exist_ok=True)

    # Copy the set
    for place, source in items:
        target = out / place
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        log(f"copied {source} to {target}")

    # Write the pad list from the same layout
    pad_list = out / "doc" / "pad_list.rst"
    command = [sys.executable, str(ROOT / "scripts" / "pad_list.py"), "--odb", str(odb), "--gds", str(build / "6_final.gds"),
               "--config", args.config, "--work", str(out.parent / (out.name + "_work")), "--out", str(pad_list)]
    if subprocess.run(command).returncode != 0 or not pad_list.exists():
        log("FAIL, the pad list could not be written")
        return 1
    committed = ROOT / (args.pad_list or ("doc/pad_list.rst" if chip == "pictor" else f"doc/pad_list_{chip}.rst"))
    if not committed.exists() or committed.read_text().splitlines()[2:] != pad_list.read_text().splitlines()[2:]:
        log(f"note: {relative(committed)} differs from the pad list of this layout; run make pad-list BLOCK={chip}")
    items.append(("doc/pad_list.rst", pad_list))

    # Check the chip's abstract and timing models against that pad list
    command = [sys.executable, str(ROOT / "scripts" / "check_chip_views.py"), "--macro", chip,
               "--lef", str(out / chip / f"{chip}.lef"),
               "--lib", *[str(out / chip / f"{chip}_{corner}.lib") for corner in corners],
               "--pad-list", str(pad_list), "--corners", *corners]
    if subprocess.run(command).returncode != 0:
        log("FAIL, the chip's abstract or timing models do not agree with the pad list")
        return 1

    # Record each file with the run and commit that made it
    files = []
    for place, source in items:
        target = out / place
        files.append({"path": place, "bytes": target.stat().st_size, "sha256": sha256(target),
                      "source": relative(source) if source != pad_list else "scripts/pad_list.py",
                      "signoff": agreement.get(place, "written here")})
    manifest = {"design": settings.get("name", Path(args.config).stem), "run": run_name,
                "run_from": "RUN_NAME" if os.environ.get("RUN_NAME") else f"default ({RUN_NAME_DEFAULT})",
                "commit": commit, "written": datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds"),
                "signoff_verdict": report.get("verdict"), "layout_database_sha256": sha256(odb), "files": files}
    (out / MANIFEST).write_text(json.dumps(manifest, indent=2) + "\n")
    total = sum(entry["bytes"] for entry in files)
    log(f"wrote {out / MANIFEST}: {len(files)} files, {total / 1e6:.1f} MB, run {run_name}, commit {commit[:12]}")
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
