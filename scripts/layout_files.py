import gzip
import re

from check_common import CheckError, need_file


def open_text(path):
    need_file(path, "file")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s*\n(.*?)^\s*END\s+\2\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
            if not size:
                raise CheckError(f"{path}: {kind.lower()} {name} has no SIZE")
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
            else:
                cell_class = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
                macros[name] = (cell_class.group(1) if cell_class else "", width, height)
    if not macros:
        raise CheckError(f"no MACRO in {' '.join(paths)}")
    return macros, sites


def physical_only(cell_class):
    return cell_class in ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ENDCAP") or cell_class.startswith("ENDCAP")


DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "assign", "supply0", "supply1", "wand", "wor"}


def read_netlist_cells(path, top):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
        modules[match.group(1)] = match.group(2)
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")
    body = modules[top]
    header_end = body.find(";")
    cells = []
    for statement in body[header_end + 1:].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in DECLARATIONS:
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(", statement, re.S)
        if not match:
            raise CheckError(f"{path}: unparsed statement in {top}: {statement[:120]}")
        cells.append(match.group(1))
    return cells


def read_def(path):
    with open_text(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS line")
    rows = []
    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", text, re.M):
        rows.append((match.group(2), int(match.group(3)), int(match.group(4)), int(match.group(5)), int(match.group(6)),
                     int(match.group(7) or 0), int(match.group(8) or 0)))
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)$", statement)
        if not match:
            raise CheckError(f"{path}: unparsed component: {statement[:120]}")
        placement = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if placement:
            components.append((match.group(1), match.group(2), placement.group(1), int(placement.group(2)),
                               int(placement.group(3)), placement.group(4)))
        else:
            components.append((match.group(1), match.group(2), "UNPLACED", 0, 0, "N"))
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: COMPONENTS says {section.group(1)}, found {len(components)}")
    return int(units.group(1)), rows, components
