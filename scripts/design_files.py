# Readers for LEF, DEF and netlists

import gzip
import re
import sys
from pathlib import Path


class ReadError(Exception):
    pass


def say(text):
    print(text, flush=True)


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise ReadError(f"{path}: no such file")
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace").read()
    return path.read_text(errors="replace")


def read_lef(paths):
    """Return {master: (width, height, class)} and {site: (width, height)} in microns."""
    masters = {}
    sites = {}
    for path in paths:
        text = open_text(path)
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\s*$", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
            if not size:
                raise ReadError(f"{path}: {kind} {name} has no SIZE")
            width, height = float(size[1]), float(size[2])
            if kind == "SITE":
                sites[name] = (width, height)
            else:
                klass = re.search(r"\bCLASS\s+([^;]*);", body)
                masters[name] = (width, height, " ".join(klass[1].split()) if klass else "")
    if not masters:
        raise ReadError("no MACRO found in the LEF files given")
    return masters, sites


def read_def(path):
    """Return units, die box, rows and components of a DEF."""
    text = open_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise ReadError(f"{path}: UNITS or a rectangular DIEAREA is missing")
    scale = float(units[1])
    rows = []
    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;", text, re.M):
        rows.append({"site": match[2], "x": int(match[3]) / scale, "y": int(match[4]) / scale,
                     "across": int(match[6]), "up": int(match[7]),
                     "step_x": int(match[8]) / scale, "step_y": int(match[9]) / scale})
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ReadError(f"{path}: no COMPONENTS section")
    components = []
    for entry in section[2].split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ReadError(f"{path}: unreadable component entry '{' '.join(words)[:60]}'")
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        components.append({"name": words[1], "master": words[2], "placed": bool(placed),
                           "x": int(placed[2]) / scale if placed else None,
                           "y": int(placed[3]) / scale if placed else None})
    if len(components) != int(section[1]):
        raise ReadError(f"{path}: COMPONENTS says {section[1]} but holds {len(components)}")
    box = [int(value) / scale for value in die.groups()]
    return {"die": box, "rows": rows, "components": components}


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_netlist(path, top):
    """Return {master: count} of the flattened instances under the top module of a structural netlist."""
    text = re.sub(r"/\*.*?\*/", " ", open_text(path), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        counts = {}
        depth = 0
        statement = []
        for token in TOKEN.findall(body):
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
            if token == ";" and depth == 0:
                if statement:
                    _count_statement(statement, counts, path, name)
                statement = []
            else:
                statement.append(token)
        modules[name] = counts
    if top not in modules:
        raise ReadError(f"{path}: no module {top}")

    def flatten(name, trail):
        if name in trail:
            raise ReadError(f"{path}: module {name} instantiates itself")
        found = {}
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in flatten(master, trail + [name]).items():
                    found[leaf] = found.get(leaf, 0) + count * leaf_count
            else:
                found[master] = found.get(master, 0) + count
        return found

    return flatten(top, [])


DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter", "localparam"}


def _count_statement(statement, counts, path, module):
    if statement[0] in DECLARATIONS:
        return
    if statement[0] == "(":
        return
    if len(statement) < 3 or not re.fullmatch(r"[A-Za-z_][\w$]*", statement[0]):
        raise ReadError(f"{path}: module {module}: unreadable statement '{' '.join(statement[:6])}'")
    counts[statement[0]] = counts.get(statement[0], 0) + 1


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)
