"""Flat path reports (scripts/flat_paths.tcl in sta) and their parser, shared by the
budget and latency tables."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION_SCRIPT = os.path.join(ROOT, "scripts", "flat_paths.tcl")


class ReportError(Exception):
    pass


def run_sta(kind, corner, work, top, bank, stages=None):
    environment = dict(os.environ, PATHS_KIND=kind, PATHS_CORNER=corner, PATHS_WORK=work,
                       PATHS_TOP=top, PATHS_BANK=bank, PATHS_STAGES=stages or "")
    os.makedirs(os.path.join(work, "logs"), exist_ok=True)
    log = open(os.path.join(work, "logs", f"{kind}_{corner}.log"), "w")
    return subprocess.Popen(["sta", "-no_splash", "-threads", "1", "-exit", SESSION_SCRIPT],
                            env=environment, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)


def run_sessions(kind, corners, work, top, bank, stages=None):
    """Writes WORK/KIND_CORNER.rpt for each corner, the corners side by side."""
    os.makedirs(work, exist_ok=True)
    for corner in corners:
        stale = os.path.join(work, f"{kind}_{corner}.rpt")
        if os.path.exists(stale):
            os.remove(stale)
    prepare = run_sta("prepare", "", work, top, bank)
    if prepare.wait() != 0 or "PATHS DONE" not in open(os.path.join(work, "logs", "prepare_.log")).read():
        raise ReportError(f"preparing the flat inputs failed, see {work}/logs/prepare_.log")
    sessions = {corner: run_sta(kind, corner, work, top, bank, stages) for corner in corners}
    failed = []
    for corner, process in sessions.items():
        log = os.path.join(work, "logs", f"{kind}_{corner}.log")
        if process.wait() != 0 or f"PATHS DONE {kind} {corner}" not in open(log).read():
            failed.append(log)
    if failed:
        raise ReportError(f"sta sessions failed, see {' '.join(failed)}")


def read_sections(path):
    """Sections of a report by title; the report must close with '=== end'."""
    if not os.path.isfile(path):
        raise ReportError(f"no report {path}")
    sections = {}
    title = None
    header = None
    closed = False
    for line in open(path):
        line = line.rstrip("\n")
        if header is None:
            header = line
            continue
        if line.startswith("=== "):
            title = line[4:]
            if title == "end":
                closed = True
                break
            if title in sections:
                raise ReportError(f"{path}: section '{title}' twice")
            sections[title] = []
        elif title is None:
            if line.strip():
                raise ReportError(f"{path}: unparsed line before the first section: {line}")
        else:
            sections[title].append(line)
    if header is None or not header.startswith("paths "):
        raise ReportError(f"{path}: no 'paths' header line")
    if not closed:
        raise ReportError(f"{path}: no closing '=== end' line, so the session stopped early")
    return header, sections


PIN_LINE = re.compile(r"^\s+(?:-?\d+\.\d+\s+)*?(-?\d+\.\d+)\s+[\^v]\s+(\S+)(?:\s+\(.*\))?$")
SLACK_LINE = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")


def parse_path(lines, where):
    """Startpoint, endpoint, slack and the data path's pins with their arrival."""
    text = "\n".join(lines)
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    slacks = [SLACK_LINE.match(line) for line in lines]
    slacks = [match for match in slacks if match]
    if "No paths found." in text:
        raise ReportError(f"{where}: no path found")
    if start is None or end is None or len(slacks) != 1:
        raise ReportError(f"{where}: unparsed path report ({len(slacks)} slack lines)")
    pins = []
    for line in lines:
        if line.strip().endswith("data arrival time"):
            break
        match = PIN_LINE.match(line)
        if match:
            pins.append((match.group(2), float(match.group(1))))
    if not pins or pins[0][0].split("/")[0] != start.group(1).split("/")[0]:
        raise ReportError(f"{where}: no data path pins under its startpoint {start.group(1)}")
    return {"start": start.group(1), "end": end.group(1), "slack": float(slacks[0].group(1)), "pins": pins}


def sdc_figures(path):
    """Period, uncertainties and port delays of a partition SDC, as written there. The scan
    inputs' own minimum is left out, as the tables leave out the scan ports."""
    text = open(path).read()
    figures = {}
    patterns = {
        "period": r"^create_clock .*-period\s+([\d.]+)",
        "setup_uncertainty": r"^set_clock_uncertainty\s+-setup\s+([\d.]+)",
        "hold_uncertainty": r"^set_clock_uncertainty\s+-hold\s+([\d.]+)",
        "input_max": r"^set_input_delay\s+\{\*\}\$outside\s+-max\s+([\d.]+)\s+\$inputs\s*$",
        "input_min": r"^set_input_delay\s+\{\*\}\$outside\s+-min\s+([\d.]+)\s+\$inputs\s*$",
        "output_max": r"^set_output_delay\s+\{\*\}\$outside\s+-max\s+([\d.]+)\s+\[all_outputs\]\s*$",
        "output_min": r"^set_output_delay\s+\{\*\}\$outside\s+-min\s+([\d.]+)\s+\[all_outputs\]\s*$",
    }
    for key, pattern in patterns.items():
        found = re.findall(pattern, text, re.M)
        if len(found) != 1:
            raise ReportError(f"{path}: {len(found)} lines for {key}, expected one")
        figures[key] = float(found[0])
    return figures


def report_basis(path):
    """What a report's timing rests on, from its header, without the build's folders."""
    header, _ = read_sections(path)
    basis = header.split(", ", 1)[1] if ", " in header else ""
    return re.sub(r"(sign-off output|database) \S+ ", r"\1 ", basis)


def fail(prefix, error):
    print(f"{prefix} FAIL {error}")
    sys.exit(1)


def table_arguments(kind):
    """Arguments that both tables take: the run's name, both levels' sign-off
    output folders, the report folder and the table file."""
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--top", default=os.path.join(ROOT, "build", "signoff", "tse_top"))
    parser.add_argument("--bank", default=os.path.join(ROOT, "build", "signoff", "tse_bank"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", kind))
    parser.add_argument("--reports-only", action="store_true", help="parse the reports in --work, run no session")
    parser.add_argument("--out")
    return parser


def write_table(table, out):
    if out:
        with open(out, "w") as stream:
            stream.write(table)
    else:
        print(table)
