#!/usr/bin/env python3
"""Register activity of the workload run's measured stream, by register group."""
import argparse
import json
import re
import sys
from collections import defaultdict

LEVELS = ("liu_lane_pair", "liu_top")
BENCH_PATH = "liu_tb.dut"
CLOCKS = {"clk_core": "core", "clk_cfg": "cfg"}


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# elaborated design from verilator's json tree

class Design:
    def __init__(self, tree_file, rtl_modules):
        tree = json.load(open(tree_file))
        self.nodes = {}
        self.index(tree)
        self.modules = {}
        for module in tree["modulesp"]:
            if module["type"] == "MODULE":
                self.modules[module["addr"]] = module
        self.rtl_modules = rtl_modules
        self.templates = {}
        top = [m for m in self.modules.values() if m["name"] == "liu_top"]
        if len(top) != 1:
            fail("the design tree has no module liu_top")
        self.root = self.instantiate(top[0]["addr"], "", None)

    def index(self, node):
        if isinstance(node, dict):
            if "addr" in node:
                self.nodes[node["addr"]] = node
            for value in node.values():
                if isinstance(value, (list, dict)):
                    self.index(value)
        elif isinstance(node, list):
            for child in node:
                self.index(child)

    def base_name(self, module):
        return module["name"].split("__")[0]

    # packed width and unpacked ranges of a data type
    def width(self, addr):
        dtype = self.nodes[addr]
        kind = dtype["type"]
        if kind == "BASICDTYPE":
            if "range" in dtype:
                high, low = map(int, dtype["range"].split(":"))
                return abs(high - low) + 1
            sizes = {"integer": 32, "int": 32, "longint": 64, "shortint": 16, "byte": 8}
            return sizes.get(dtype.get("keyword"), 1)
        if kind == "PACKARRAYDTYPE":
            first, second = map(int, dtype["declRange"].strip("[]").split(":"))
            return (abs(first - second) + 1) * self.width(dtype["refDTypep"])
        if kind in ("ENUMDTYPE", "REFDTYPE"):
            return self.width(dtype["refDTypep"])
        fail(f"data type {kind} at {dtype.get('loc')} is not handled")

    def shape(self, addr):
        dtype = self.nodes[addr]
        ranges = []
        while dtype["type"] == "UNPACKARRAYDTYPE":
            first, second = map(int, dtype["declRange"].strip("[]").split(":"))
            ranges.append((min(first, second), max(first, second)))
            dtype = self.nodes[dtype["refDTypep"]]
        return self.width(dtype["addr"]), ranges

    # scopes, cells and flops of one module, common to its instances
    def template(self, module_addr):
        if module_addr in self.templates:
            return self.templates[module_addr]
        module = self.modules[module_addr]
        template = {"vars": {}, "blocks": {}, "genvars": {}, "cells": [], "var_scope": {},
                    "flops": {}, "assigns": []}
        self.collect(module.get("stmtsp", []), (), template)
        self.templates[module_addr] = template
        return template

    def collect(self, statements, scope, template):
        template["vars"].setdefault(scope, {})
        for node in statements:
            kind = node.get("type")
            if kind == "VAR":
                if node.get("varType") == "GENVAR":
                    template["genvars"][scope] = node["name"]
                    continue
                template["vars"][scope][node["name"]] = node
                template["var_scope"][node["addr"]] = scope
            elif kind == "GENBLOCK":
                block = scope + (node["name"],)
                template["blocks"].setdefault(scope, []).append(node["name"])
                self.collect(node.get("itemsp", []), block, template)
            elif kind == "CELL":
                template["cells"].append((scope, node))
            elif kind == "ALWAYS" and node.get("keyword") == "cont_assign":
                template["assigns"].extend(node.get("stmtsp", []))
            elif kind == "ALWAYS":
                self.collect_always(node, scope, template)

    def collect_always(self, node, scope, template):
        clocks = []
        for sentree in node.get("sentreep", []):
            for item in sentree.get("sensesp", []):
                if item.get("edgeType") in ("POS", "NEG"):
                    for sense in item.get("sensp", []):
                        clocks.append((item["edgeType"], self.target(sense)))
        if not clocks:
            return
        if len(clocks) != 1:
            fail(f"always block at {node.get('loc')} has {len(clocks)} clock edges")
        written = set()
        self.assigned(node.get("stmtsp", []), written)
        covered = self.covered(node.get("stmtsp", []))
        for var in written:
            flop = template["flops"].setdefault(var, {"clocks": set(), "every": True})
            flop["clocks"].add(clocks[0])
            if var not in covered:
                flop["every"] = False

    def target(self, node):
        while node.get("type") in ("SEL", "ARRAYSEL"):
            node = node["fromp"][0]
        if node.get("type") != "VARREF":
            return None
        return node["varp"]

    def assigned(self, statements, written):
        for node in statements:
            if not isinstance(node, dict):
                continue
            if node.get("type") == "ASSIGNDLY":
                var = self.target(node["lhsp"][0])
                if var is None:
                    fail(f"assignment at {node.get('loc')} has no plain target")
                written.add(var)
            for key, value in node.items():
                if key != "lhsp" and isinstance(value, list):
                    self.assigned(value, written)

    # Variables that every path through the statements assigns. An element written at
    # a variable index counts as the whole array only inside a loop, which is taken
    # to run over every element.
    def covered(self, statements, in_loop=False):
        result = set()
        for node in statements:
            result |= self.covers(node, in_loop)
        return result

    def covers(self, node, in_loop):
        kind = node.get("type")
        if kind == "ASSIGNDLY":
            lhs = node["lhsp"][0]
            probe = lhs
            while probe.get("type") in ("SEL", "ARRAYSEL"):
                if probe["type"] == "ARRAYSEL" and probe["bitp"][0].get("type") != "CONST" and not in_loop:
                    return set()
                probe = probe["fromp"][0]
            var = self.target(lhs)
            return {var} if var else set()
        if kind == "BEGIN":
            return self.covered(node.get("stmtsp", []), in_loop)
        if kind == "LOOP":
            return self.covered(node.get("stmtsp", []), True)
        if kind == "IF":
            return self.covered(node.get("thensp", []), in_loop) & self.covered(node.get("elsesp", []), in_loop)
        if kind == "CASE":
            items = node.get("itemsp", [])
            if not any(not item.get("condsp") for item in items):
                return set()
            sets = [self.covered(item.get("stmtsp", []), in_loop) for item in items]
            return set.intersection(*sets) if sets else set()
        return set()

    def instantiate(self, module_addr, path, parent):
        module = self.modules[module_addr]
        instance = {"module": module, "name": self.base_name(module), "path": path,
                    "parent": parent, "template": self.template(module_addr), "cells": {}}
        for scope, cell in instance["template"]["cells"]:
            child_module = self.modules.get(cell["modp"])
            if child_module is None or self.base_name(child_module) not in self.rtl_modules:
                continue
            child_path = ".".join(filter(None, [path] + list(scope) + [cell["name"]]))
            child = self.instantiate(cell["modp"], child_path, instance)
            child["cell"] = cell
            child["scope_in_parent"] = scope
            instance["cells"][(scope, cell["name"])] = child
        return instance

    def instances(self, instance=None):
        instance = instance or self.root
        yield instance
        for child in instance["cells"].values():
            yield from self.instances(child)

    # clock of a flop, traced up to a port of the top, and whether a gate drives it
    def clock_domain(self, instance, var_addr):
        gated = False
        for _ in range(64):
            var = self.nodes[var_addr]
            if var.get("varType") == "PORT" and var.get("direction") == "INPUT":
                if instance["parent"] is None:
                    if var["name"] not in CLOCKS:
                        fail(f"clock port {var['name']} of the top is not a known clock")
                    return CLOCKS[var["name"]], gated
                pin = self.pin(instance["cell"], var_addr)
                var_addr = self.target(pin["exprp"][0]) if pin and pin.get("exprp") else None
                instance = instance["parent"]
                if var_addr is None:
                    break
                continue
            driver = self.clock_driver(instance, var_addr)
            if driver is None:
                break
            instance, var_addr, through_cell = driver
            gated = gated or through_cell
        fail(f"clock {self.nodes[var_addr]['name'] if var_addr else '?'} in {instance['path'] or 'liu_top'} "
             "does not trace to a clock port")

    def pin(self, cell, port_addr):
        for pin in cell.get("pinsp", []):
            if pin.get("modVarp") == port_addr:
                return pin
        return None

    def clock_driver(self, instance, var_addr):
        for child in instance["cells"].values():
            for pin in child["cell"].get("pinsp", []):
                port = self.nodes.get(pin.get("modVarp"))
                if port and port.get("direction") == "OUTPUT" and pin.get("exprp") \
                        and self.target(pin["exprp"][0]) == var_addr:
                    inputs = child["template"]["vars"].get((), {})
                    if "clk" not in inputs:
                        return None
                    source = self.pin(child["cell"], inputs["clk"]["addr"])
                    return instance, self.target(source["exprp"][0]), True
        for assign in instance["template"]["assigns"]:
            if self.target(assign["lhsp"][0]) == var_addr:
                return instance, self.target(assign["rhsp"][0]), False
        return None


# every flop of the design, with its level and path below the level

def registers(design):
    result = []
    for instance in design.instances():
        level, below = level_of(instance)
        template = instance["template"]
        for var_addr, flop in template["flops"].items():
            var = design.nodes[var_addr]
            scope = template["var_scope"].get(var_addr)
            if scope is None:
                fail(f"register {var['name']} in {instance['path'] or 'liu_top'} is declared outside the module's scopes")
            bits, ranges = design.shape(var["dtypep"])
            if len(ranges) > 1:
                fail(f"register {var['name']} in {instance['path']} has more than one unpacked dimension")
            edges = {edge for edge, _ in flop["clocks"]}
            clocks = {design.clock_domain(instance, clock) for _, clock in flop["clocks"]}
            if len(clocks) != 1 or edges != {"POS"}:
                fail(f"register {var['name']} in {instance['path']} has clocks {sorted(clocks)} {sorted(edges)}")
            domain, gated = clocks.pop()
            name = ".".join(list(scope) + [var["name"]])
            relative = ".".join(filter(None, [below, name]))
            words = ranges[0][1] - ranges[0][0] + 1 if ranges else 1
            result.append({
                "level": level[0], "level_path": level[1], "relative": relative,
                "path": ".".join(filter(None, [instance["path"], name])),
                "instance": instance, "scope": scope, "var": var, "bits": bits * words,
                "word_bits": bits, "words": words, "first": ranges[0][0] if ranges else None,
                "domain": domain, "loads": "gated" if gated else "every" if flop["every"] else "enable",
            })
    return result


def level_of(instance):
    node = instance
    while node is not None:
        if node["name"] in LEVELS:
            below = instance["path"][len(node["path"]):].lstrip(".")
            return (node["name"], node["path"]), below
        node = node["parent"]
    fail(f"instance {instance['path']} is in no level")


# Group file lines hold a group, its level, a register pattern from the level's root
# and an enable. In a pattern * stays within one name, ** spans names, {a,b} chooses,
# a ! in front drops registers from the group's earlier lines and /N splits a vector
# into words of N bits. Enable names are looked up from the register's scope
# outwards, a genvar gives its block's index, {word} is the word or array index,
# and change marks a register without a load enable (low while it holds).
def read_groups(path):
    lines = []
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(text, 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        fields = stripped.split(None, 3)
        where = f"{path}:{number}"
        if len(fields) < 3 or not re.fullmatch(r"[a-z][a-z0-9_]*", fields[0]):
            fail(f"{where}: cannot parse '{stripped}'")
        group, level, pattern = fields[:3]
        enable = fields[3].strip() if len(fields) == 4 else None
        if level not in LEVELS:
            fail(f"{where}: level {level} is not one of {', '.join(LEVELS)}")
        exclude = pattern.startswith("!")
        if exclude and enable is not None:
            fail(f"{where}: an exclusion takes no enable")
        if not exclude and enable is None:
            fail(f"{where}: cannot parse '{stripped}', no enable")
        match = re.fullmatch(r"(!?)([A-Za-z0-9_.\[\]*{},]+?)(?:/(\d+))?", pattern)
        if not match:
            fail(f"{where}: cannot parse the pattern {pattern}")
        split = int(match.group(3)) if match.group(3) else None
        lines.append({"where": where, "group": group, "level": level, "exclude": exclude,
                      "pattern": match.group(2), "split": split, "enable": enable})
    if not any(not line["exclude"] for line in lines):
        fail(f"{path} names no group")
    return lines


def glob_regex(pattern):
    out = ""
    index = 0
    while index < len(pattern):
        if pattern.startswith("**", index):
            out += ".*"
            index += 2
        elif pattern[index] == "*":
            out += r"[^.]*"
            index += 1
        elif pattern[index] == "{":
            end = pattern.find("}", index)
            if end < 0:
                fail(f"pattern {pattern} has an open brace")
            choices = pattern[index + 1:end].split(",")
            out += "(?:" + "|".join(re.escape(choice) for choice in choices) + ")"
            index = end + 1
        else:
            out += re.escape(pattern[index])
            index += 1
    return re.compile(out)


# enable expressions, names looked up from the register's scope outwards

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<word>\{word\})
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|'[01xXzZ]|\d+)
  | (?P<package>[A-Za-z_]\w*::[A-Za-z_]\w*)
  | (?P<system>\$[A-Za-z_]\w*)
  | (?P<name>[A-Za-z_]\w*(?:\[\d+\])?(?:\.[A-Za-z_]\w*(?:\[\d+\])?)*)
  | (?P<operator>[-+*/%&|^~!=<>?:(),\[\]{}])
""", re.VERBOSE)


def lookup(instance, scope, name, root):
    while True:
        template = instance["template"]
        search = scope
        while True:
            if search:
                block = re.fullmatch(r"(\w+)\[(\d+)\]", search[-1])
                if block and template["genvars"].get(search[:-1] + (block.group(1),)) == name:
                    return ("constant", block.group(2))
            if name in template["vars"].get(search, {}):
                var = template["vars"][search][name]
                if var.get("varType") in ("LPARAM", "GPARAM"):
                    return ("constant", name, instance, search)
                return ("var", instance, search, name)
            if (search, name) in instance["cells"]:
                return ("cell", instance["cells"][(search, name)])
            if not search:
                break
            search = search[:-1]
        if instance is root:
            return None
        scope = instance["scope_in_parent"]
        instance = instance["parent"]


def resolve_name(text, instance, scope, root, where):
    parts = text.split(".")
    head = re.fullmatch(r"(\w+)(\[\d+\])?", parts[0])
    found = lookup(instance, scope, head.group(1), root)
    select = head.group(2) or ""
    if found is None:
        # a generate block with its index, such as g_lane[0]
        found = lookup_block(instance, scope, parts[0], root)
        select = ""
        if found is None:
            fail(f"{where}: no signal {head.group(1)} in {scope_name(instance, scope)} or above")
    rest = parts[1:]
    while True:
        kind = found[0]
        if kind == "constant":
            if rest or select:
                fail(f"{where}: {text} selects from a constant")
            if len(found) == 2:
                return found[1]
            _, name, owner, owner_scope = found
            return hierarchical(owner, owner_scope, name)
        if kind == "var":
            if rest:
                fail(f"{where}: {text} goes below the signal {found[3]}")
            _, owner, owner_scope, name = found
            return hierarchical(owner, owner_scope, name) + select
        if select and kind == "cell":
            fail(f"{where}: {text} indexes the instance {found[1]['path']}")
        if not rest:
            fail(f"{where}: {text} names an instance or block, not a signal")
        part = re.fullmatch(r"(\w+)(\[\d+\])?", rest[0])
        if kind == "cell":
            owner, owner_scope = found[1], ()
        else:
            owner, owner_scope = found[1], found[2]
        template = owner["template"]
        if rest[0] in template["blocks"].get(owner_scope, []):
            found = ("block", owner, owner_scope + (rest[0],))
            select = ""
        elif part.group(1) in template["vars"].get(owner_scope, {}):
            found = ("var", owner, owner_scope, part.group(1))
            select = part.group(2) or ""
        elif (owner_scope, part.group(1)) in owner["cells"]:
            found = ("cell", owner["cells"][(owner_scope, part.group(1))])
            select = part.group(2) or ""
        else:
            fail(f"{where}: no signal or instance {rest[0]} in {scope_name(owner, owner_scope)}")
        rest = rest[1:]


def lookup_block(instance, scope, name, root):
    while True:
        search = scope
        while True:
            if name in instance["template"]["blocks"].get(search, []):
                return ("block", instance, search + (name,))
            if not search:
                break
            search = search[:-1]
        if instance is root:
            return None
        scope = instance["scope_in_parent"]
        instance = instance["parent"]


def scope_name(instance, scope):
    return ".".join(filter(None, [instance["path"]] + list(scope))) or "liu_top"


def hierarchical(instance, scope, name):
    return ".".join(filter(None, [BENCH_PATH, instance["path"]] + list(scope) + [name]))


def resolve_enable(expression, register, root, where):
    out = []
    position = 0
    while position < len(expression):
        token = TOKEN.match(expression, position)
        if not token:
            fail(f"{where}: cannot parse the enable at '{expression[position:]}'")
        position = token.end()
        kind = token.lastgroup
        if kind == "name":
            out.append(resolve_name(token.group(), register["instance"], register["scope"], root, where))
        elif kind == "word":
            first = register["first"]
            out.append(f"(word_index + {first})" if first else "word_index")
        elif kind != "space":
            out.append(token.group())
        else:
            out.append(" ")
    return "".join(out).strip()


def level_roots(design):
    roots = defaultdict(list)
    for instance in design.instances():
        if instance["name"] in LEVELS:
            roots[instance["name"]].append(instance)
    return roots


# registers of each group, with the enable that would gate them

def resolve_groups(design, flops, lines):
    roots = level_roots(design)
    by_level = defaultdict(list)
    for register in flops:
        by_level[(register["level"], register["level_path"])].append(register)
    groups = {}
    members = {}
    for line in lines:
        group = groups.setdefault(line["group"], {"name": line["group"], "level": line["level"],
                                                  "order": len(groups), "words": False})
        if group["level"] != line["level"]:
            fail(f"{line['where']}: group {line['group']} is already at level {group['level']}")
        regex = glob_regex(line["pattern"])
        matched = 0
        for root in roots[line["level"]]:
            for register in by_level[(line["level"], root["path"])]:
                if not regex.fullmatch(register["relative"]):
                    continue
                matched += 1
                key = (line["group"], register["path"])
                if line["exclude"]:
                    members.pop(key, None)
                    continue
                if key in members:
                    fail(f"{line['where']}: {register['relative']} is already in group {line['group']}")
                members[key] = member(register, line, root)
                group["words"] = group["words"] or "{word}" in line["enable"]
        if matched == 0:
            fail(f"{line['where']}: the pattern {line['pattern']} matches no register of {line['level']}")
    domains = defaultdict(set)
    for (name, _), entry in members.items():
        domains[name].add(entry["register"]["domain"])
    for name, group in groups.items():
        if not domains[name]:
            fail(f"group {name} keeps no register")
        if len(domains[name]) > 1:
            fail(f"group {name} mixes the clock domains {sorted(domains[name])}")
        group["domain"] = domains[name].pop()
    return groups, members


def member(register, line, root):
    words = register["words"]
    word_bits = register["word_bits"]
    if line["split"]:
        if register["first"] is not None:
            fail(f"{line['where']}: {register['relative']} is an array, it cannot be split")
        if register["bits"] % line["split"]:
            fail(f"{line['where']}: {register['relative']} has {register['bits']} bits, not a multiple of {line['split']}")
        words = register["bits"] // line["split"]
        word_bits = line["split"]
    per_word = "{word}" in line["enable"]
    if per_word and words == 1:
        fail(f"{line['where']}: {register['relative']} has one word, so the enable cannot use {{word}}")
    if line["enable"] == "change":
        expression = None
    else:
        expression = resolve_enable(line["enable"], register, root, line["where"])
    return {"register": register, "root": root, "enable": expression, "source": line["enable"],
            "words": words if per_word else 1, "word_bits": word_bits if per_word else register["bits"]}


# counting module bound into the bench, and the manifest that names its counters

def build_probe(flops, groups, members, groups_file):
    registers = []
    register_id = {}
    for register in sorted(flops, key=lambda r: (r["level"] != "liu_top", r["path"])):
        register_id[register["path"]] = len(registers)
        registers.append(register)
    instances = {}
    touches = defaultdict(set)
    checks = defaultdict(list)
    enables = {}
    enable_words = 0
    rows = []
    for (name, path), entry in sorted(members.items(), key=lambda item: (groups[item[0][0]]["order"], item[0][1])):
        key = (name, entry["root"]["path"])
        if key not in instances:
            instances[key] = len(instances)
        touches[register_id[path]].add(instances[key])
        enable = None
        if entry["enable"] is not None:
            enable_key = (entry["enable"], entry["words"], entry["register"]["domain"])
            if enable_key not in enables:
                enables[enable_key] = {"id": len(enables), "base": enable_words, "words": entry["words"],
                                       "expression": entry["enable"], "domain": entry["register"]["domain"]}
                enable_words += entry["words"]
            enable = enables[enable_key]["id"]
        rows.append({"group": name, "instance": instances[key], "register": register_id[path],
                     "enable": enable, "words": entry["words"], "word_bits": entry["word_bits"],
                     "source": entry["source"]})
        if enable is not None:
            checks[register_id[path]].append((instances[key], enables[enable_key], entry["word_bits"], len(rows) - 1))
    enable_list = sorted(enables.values(), key=lambda e: e["id"])
    group_domain = {index: groups[name]["domain"] for (name, _), index in instances.items()}

    code = ["`timescale 1ns/1ps",
            f"// generated by scripts/activity.py from {groups_file}; make activity writes it again",
            "module liu_activity_probe;",
            "",
            f"  localparam int REGISTERS = {len(registers)};",
            f"  localparam int GROUPS = {max(len(instances), 1)};",
            f"  localparam int ENABLE_WORDS = {max(enable_words, 1)};",
            "",
            "  longint unsigned changed [REGISTERS];",
            "  longint unsigned flips [REGISTERS];",
            "  longint unsigned group_changed [GROUPS];",
            "  longint unsigned enable_low [ENABLE_WORDS];",
            "  bit enable_sample [ENABLE_WORDS];",
            "  bit touched [GROUPS];",
            "  longint unsigned group_exposed [GROUPS];",
            f"  longint unsigned row_exposed [{max(len(rows), 1)}];",
            "  bit exposed [GROUPS];",
            "  real start_ns;",
            "  int cycles;",
            "  string counts_file;",
            "  bit armed;",
            "  bit done;",
            "  int core_step;",
            "  int cfg_step;",
            "  real first_ns;",
            ""]
    for index, register in enumerate(registers):
        dimension = f" [{register['words']}]" if register["first"] is not None else ""
        code.append(f"  logic [{register['word_bits'] - 1}:0] previous_{index}{dimension};")

    # a vector split into words is read through a flat copy, because a part-select of a
    # packed array such as logic [7:0][2:0] counts elements and not bits
    flat = {index for index, register in enumerate(registers)
            if register["first"] is None and any(enable["words"] > 1 for _, enable, _, _ in checks[index])}
    for index in sorted(flat):
        code.append(f"  logic [{registers[index]['bits'] - 1}:0] current_{index};")
    code += ["",
             "  initial begin",
             "    armed = $value$plusargs(\"activity_start_ns=%f\", start_ns)",
             "      && $value$plusargs(\"activity_cycles=%d\", cycles)",
             "      && $value$plusargs(\"activity_counts=%s\", counts_file);",
             "  end",
             ""]

    # Values are read at the falling edge, after the rising edge's loads. An enable read
    # at one falling edge is counted at the next, so that it pairs with the load at the
    # rising edge between them.
    for domain, clock in (("core", "clk_core"), ("cfg", "clk_cfg")):
        step = f"{domain}_step"
        if domain == "core":
            condition = "armed && !done && $realtime > start_ns"
        else:
            condition = "armed && !done && core_step > 0"
        code += [f"  // {domain} clock, sampled at the falling edge",
                 f"  always @(negedge liu_tb.{clock}) begin",
                 f"    if ({condition}) begin",
                 "      int changes;",
                 "      bit any;",
                 "      bit counting;",
                 f"      bit low_change [{max([len(c) for c in checks.values()] + [1])}];",
                 f"      counting = {step} > 0;"]
        if domain == "core":
            code.append("      if (core_step == 0) first_ns = $realtime;")
        for index, register in enumerate(registers):
            if register["domain"] != domain:
                continue
            source = hierarchical(register["instance"], register["scope"], register["var"]["name"])
            marks = "".join(f" touched[{group}] = 1;" for group in sorted(touches[index]))
            # a change in a cycle whose enable was low is a load that a gate on it would drop
            if register["first"] is None:
                if index in flat:
                    code.append(f"      current_{index} = {source};")
                code += [f"      changes = $countones({source} ^ previous_{index});",
                         f"      if (counting && changes != 0) begin changed[{index}]++; flips[{index}] += changes;{marks} end"]
                for k, (group, enable, word_bits, row) in enumerate(checks[index]):
                    if enable["words"] == 1:
                        code.append(f"      low_change[{k}] = changes != 0 && !enable_sample[{enable['base']}];")
                    else:
                        code += [f"      low_change[{k}] = 0;",
                                 f"      if (changes != 0)",
                                 f"        for (int w = 0; w < {enable['words']}; w++)",
                                 f"          if ((current_{index}[w * {word_bits} +: {word_bits}] ^ previous_{index}[w * {word_bits} +: {word_bits}]) != 0"
                                 f" && !enable_sample[{enable['base']} + w]) low_change[{k}] = 1;"]
                code.append(f"      previous_{index} = {source};")
            else:
                offset = f" + {register['first']}" if register["first"] else ""
                code.append("      any = 0;")
                code += [f"      low_change[{k}] = 0;" for k in range(len(checks[index]))]
                code += [f"      for (int i = 0; i < {register['words']}; i++) begin",
                         f"        changes = $countones({source}[i{offset}] ^ previous_{index}[i]);",
                         f"        previous_{index}[i] = {source}[i{offset}];",
                         f"        if (changes != 0) begin",
                         f"          any = 1;",
                         f"          flips[{index}] += counting ? changes : 0;"]
                for k, (group, enable, _, row) in enumerate(checks[index]):
                    slot = enable["base"] if enable["words"] == 1 else f"{enable['base']} + i"
                    code.append(f"          if (!enable_sample[{slot}]) low_change[{k}] = 1;")
                code += ["        end",
                         "      end",
                         f"      if (counting && any) begin changed[{index}]++;{marks} end"]
            for k, (group, enable, _, row) in enumerate(checks[index]):
                code.append(f"      if (counting && low_change[{k}]) begin exposed[{group}] = 1; row_exposed[{row}]++; end")
        for group, group_index in sorted(instances.items(), key=lambda item: item[1]):
            if group_domain[group_index] == domain:
                code.append(f"      if (counting && touched[{group_index}]) group_changed[{group_index}]++; "
                            f"touched[{group_index}] = 0;")
                code.append(f"      if (counting && exposed[{group_index}]) group_exposed[{group_index}]++; "
                            f"exposed[{group_index}] = 0;")
        for enable in enable_list:
            if enable["domain"] != domain:
                continue
            if enable["words"] == 1:
                code += [f"      if (counting && !enable_sample[{enable['base']}]) enable_low[{enable['base']}]++;",
                         f"      enable_sample[{enable['base']}] = ({enable['expression']}) != 0;"]
            else:
                slot = f"{enable['base']} + word_index"
                code += [f"      for (int word_index = 0; word_index < {enable['words']}; word_index++) begin",
                         f"        if (counting && !enable_sample[{slot}]) enable_low[{slot}]++;",
                         f"        enable_sample[{slot}] = ({enable['expression']}) != 0;",
                         "      end"]
        if domain == "core":
            code += ["      if (core_step == cycles) begin",
                     "        write_counts();",
                     "        done = 1;",
                     "      end"]
        code += [f"      {step}++;",
                 "    end",
                 "  end",
                 ""]

    code += ["  task automatic write_counts();",
             "    int file;",
             "    file = $fopen(counts_file, \"w\");",
             "    if (file == 0) begin",
             "      $display(\"ACTIVITY FAIL cannot write %s\", counts_file);",
             "      return;",
             "    end",
             "    $fwrite(file, \"window %0d %0d %0.3f %0.3f\\n\", core_step, cfg_step - 1, first_ns, $realtime);",
             "    for (int i = 0; i < REGISTERS; i++) $fwrite(file, \"register %0d %0d %0d\\n\", i, changed[i], flips[i]);",
             f"    for (int i = 0; i < {len(instances)}; i++) $fwrite(file, \"group %0d %0d %0d\\n\", i, group_changed[i], group_exposed[i]);",
             f"    for (int i = 0; i < {enable_words}; i++) $fwrite(file, \"enable %0d %0d\\n\", i, enable_low[i]);",
             f"    for (int i = 0; i < {len(rows)}; i++) $fwrite(file, \"row %0d %0d\\n\", i, row_exposed[i]);",
             "    $fwrite(file, \"end\\n\");",
             "    $fclose(file);",
             "    $display(\"ACTIVITY counts written at %0.3f ns\", $realtime);",
             "  endtask",
             "",
             "endmodule",
             "",
             "bind liu_tb liu_activity_probe u_activity ();",
             ""]

    manifest = {
        "registers": [{"level": r["level"], "level_path": r["level_path"], "relative": r["relative"],
                       "bits": r["bits"], "loads": r["loads"], "domain": r["domain"],
                       "groups": sorted({row["group"] for row in rows if row["register"] == index})}
                      for index, r in enumerate(registers)],
        "groups": [{"name": g["name"], "level": g["level"], "domain": g["domain"], "words": g["words"],
                    "instances": [index for (name, _), index in instances.items() if name == g["name"]]}
                   for g in sorted(groups.values(), key=lambda g: g["order"])],
        "rows": rows,
        "enables": [{"id": e["id"], "base": e["base"], "words": e["words"], "domain": e["domain"]}
                    for e in enable_list],
        "enable_words": enable_words,
        "group_instances": len(instances),
    }
    return "\n".join(code), manifest


# measured stream from the bench's figure lines

def read_window(log, period):
    try:
        text = open(log).read()
    except OSError as error:
        fail(f"cannot read {log}: {error.strerror}")
    figures = {}
    for name in ("stream_start_ns", "stream_end_ns"):
        found = re.findall(rf"^FIGURE {name} (\S+)$", text, re.M)
        if len(found) != 1:
            fail(f"{log} has {len(found)} lines FIGURE {name}, not one, so the window is not found")
        try:
            figures[name] = float(found[0])
        except ValueError:
            fail(f"{log}: cannot parse FIGURE {name} {found[0]}")
    start, end = figures["stream_start_ns"], figures["stream_end_ns"]
    cycles = round((end - start) / period)
    if cycles <= 0 or abs(cycles * period - (end - start)) > 0.01:
        fail(f"the window {start} to {end} ns is not a whole number of {period} ns cycles")
    return start, end, cycles


def read_counts(path, manifest):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    sizes = {"register": len(manifest["registers"]), "group": manifest["group_instances"],
             "enable": manifest["enable_words"], "row": len(manifest["rows"])}
    values = {kind: [None] * size for kind, size in sizes.items()}
    window = None
    ended = False
    for number, line in enumerate(lines, 1):
        fields = line.split()
        where = f"{path}:{number}"
        if ended:
            fail(f"{where}: a line after the end")
        try:
            if fields and fields[0] == "window" and len(fields) == 5 and window is None:
                window = (int(fields[1]), int(fields[2]), float(fields[3]), float(fields[4]))
                continue
            if fields == ["end"]:
                ended = True
                continue
            if fields and fields[0] in sizes and len(fields) == {"register": 4, "group": 4, "enable": 3, "row": 3}[fields[0]]:
                index = int(fields[1])
                numbers = [int(field) for field in fields[2:]]
                if not 0 <= index < sizes[fields[0]] or values[fields[0]][index] is not None:
                    fail(f"{where}: {fields[0]} {index} is out of range or repeated")
                values[fields[0]][index] = numbers
                continue
        except ValueError:
            pass
        fail(f"{where}: cannot parse '{line}'")
    if window is None or not ended:
        fail(f"{path} is cut short (no window or end line)")
    for kind, found in values.items():
        missing = [index for index, value in enumerate(found) if value is None]
        if missing:
            fail(f"{path} lacks {len(missing)} {kind} counts, the first {missing[0]}")
    return window, values


def share(value):
    return f"{100.0 * value:.2f}%"


def report(manifest, counts, stream, header):
    start, end, cycles, period = stream
    window, values = counts
    core_steps, cfg_cycles, first_ns, last_ns = window
    if core_steps != cycles:
        fail(f"the probe counted {core_steps} core cycles, the window has {cycles}")
    if not start < first_ns < start + period or not end < last_ns < end + period:
        fail(f"the probe sampled {first_ns} to {last_ns} ns, outside the window {start} to {end} ns")
    if cfg_cycles <= 0:
        fail("the probe counted no configuration clock cycles")
    length = {"core": cycles, "cfg": cfg_cycles}
    entries = manifest["registers"]

    for index, register in enumerate(entries):
        changed, flips = values["register"][index]
        steps = length[register["domain"]]
        register["change"] = changed / steps
        register["toggle"] = flips / (register["bits"] * steps)
        register["changed"] = changed
        register["flips"] = flips
        register["exposed"] = None
    for index, row in enumerate(manifest["rows"]):
        if row["enable"] is not None:
            register = entries[row["register"]]
            exposed = values["row"][index][0] / length[register["domain"]]
            register["exposed"] = max(exposed, register["exposed"] or 0.0)

    # groups
    rows_by_group = defaultdict(list)
    for row in manifest["rows"]:
        rows_by_group[row["group"]].append(row)
    enables = {enable["id"]: enable for enable in manifest["enables"]}
    table = [("group", "level", "bits", "enable low", "any change", "bit change", "change, enable low", "word write")]
    for group in manifest["groups"]:
        rows = rows_by_group[group["name"]]
        steps = length[group["domain"]]
        first = min(row["instance"] for row in rows)
        bits = sum(entries[row["register"]]["bits"] for row in rows if row["instance"] == first)
        weight = 0
        low = 0.0
        flips = 0
        word_writes = []
        for row in rows:
            register = entries[row["register"]]
            weight += register["bits"]
            flips += register["flips"]
            if row["enable"] is None:
                low += register["bits"] * (1.0 - register["change"])
                continue
            enable = enables[row["enable"]]
            counts = values["enable"][enable["base"]:enable["base"] + enable["words"]]
            shares = [count[0] / steps for count in counts]
            low += register["bits"] * sum(shares) / len(shares)
            if enable["words"] > 1:
                word_writes += [1.0 - value for value in shares]
        any_change = sum(values["group"][index][0] for index in group["instances"]) / (steps * len(group["instances"]))
        exposed = sum(values["group"][index][1] for index in group["instances"]) / (steps * len(group["instances"]))
        words = "-"
        if word_writes:
            words = f"{share(sum(word_writes) / len(word_writes))} ({share(min(word_writes))} to {share(max(word_writes))})"
        low_text = share(low / weight) + (" *" if all(row["enable"] is None for row in rows) else "")
        table.append((group["name"], group["level"], str(bits), low_text, share(any_change),
                      share(flips / (weight * steps)), "-" if low_text.endswith("*") else share(exposed), words))

    out = list(header)
    out.append(f"window: {start:.3f} to {end:.3f} ns, {cycles} core cycles of {period} ns, "
               f"{cfg_cycles} configuration clock cycles")
    out.append("")
    out.append("Register groups. Bits are counted per partition or for the top. Enable low is the share of window")
    out.append("cycles in which the enable that would gate a register is low, weighted by bits over the group. Any")
    out.append("change is the share of cycles in which at least one bit of the group changes, and bit change is the")
    out.append("mean over its bits. Word write is the share of cycles in which each word's enable is high, for groups")
    out.append("with an enable per word (mean, then lowest to highest word). An enable low marked * belongs to")
    out.append("registers without a load enable and is the share of cycles in which they hold their value. Change,")
    out.append("enable low is the share of cycles in which a register of the group takes a new value although its")
    out.append("enable is low. A gate on that enable would hold those registers in such cycles, which is harmless")
    out.append("only where every reader qualifies them by the same valid.")
    out.append("")
    out += format_table(table)

    # every register of each level, merged over the level's instances
    listings = {}
    unlisted = {}
    for level in LEVELS:
        merged = {}
        for register in entries:
            if register["level"] != level:
                continue
            entry = merged.setdefault(register["relative"], {
                "relative": register["relative"], "bits": register["bits"], "loads": register["loads"],
                "domain": register["domain"], "groups": register["groups"], "change": 0.0, "toggle": 0.0,
                "exposed": None, "count": 0})
            entry["change"] += register["change"]
            entry["toggle"] += register["toggle"]
            if register["exposed"] is not None:
                entry["exposed"] = (entry["exposed"] or 0.0) + register["exposed"]
            entry["count"] += 1
        for entry in merged.values():
            entry["change"] /= entry["count"]
            entry["toggle"] /= entry["count"]
            if entry["exposed"] is not None:
                entry["exposed"] /= entry["count"]
        ordered = sorted(merged.values(), key=lambda e: (-e["bits"] * (1.0 - e["change"]), e["relative"]))
        lines = [("register", "bits", "loads", "clock", "change", "bit change", "change, enable low", "group")]
        for entry in ordered:
            exposed = "-" if entry["exposed"] is None else share(entry["exposed"])
            lines.append((entry["relative"], str(entry["bits"]), entry["loads"], entry["domain"],
                          share(entry["change"]), share(entry["toggle"]), exposed, ",".join(entry["groups"]) or "-"))
        total = sum(entry["bits"] for entry in merged.values())
        listings[level] = ([f"Every register of {level} ({len(merged)} registers, {total} bits"
                            + (" per partition" if level == "liu_lane_pair" else "") + "), sorted by bits times "
                            "the share of cycles without a change. Loads: every (each clock), enable (held by "
                            "an enable), gated (behind a clock gate).", ""] + format_table(lines))

        clusters = {}
        for entry in merged.values():
            if entry["loads"] != "every" or entry["groups"]:
                continue
            scope = entry["relative"].rsplit(".", 1)[0] if "." in entry["relative"] else f"({level})"
            scope = re.sub(r"\[\d+\]", "[*]", scope)
            cluster = clusters.setdefault(scope, {"bits": 0, "registers": 0, "change": 0.0, "toggle": 0.0})
            cluster["bits"] += entry["bits"]
            cluster["registers"] += 1
            cluster["change"] += entry["bits"] * entry["change"]
            cluster["toggle"] += entry["bits"] * entry["toggle"]
        ranked = sorted(clusters.items(), key=lambda item: (-item[1]["bits"], item[0]))[:10]
        lines = [("scope", "registers", "bits", "change", "bit change")]
        for scope, cluster in ranked:
            lines.append((scope, str(cluster["registers"]), str(cluster["bits"]),
                          share(cluster["change"] / cluster["bits"]), share(cluster["toggle"] / cluster["bits"])))
        unlisted[level] = lines

    out.append("")
    out.append("Largest scopes of registers loaded in every cycle that no group lists (change is bit-weighted).")
    for level in LEVELS:
        out.append("")
        out.append(level)
        out += format_table(unlisted[level]) if len(unlisted[level]) > 1 else ["none"]
    return out, listings


def format_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    numeric = [column > 0 and all(re.fullmatch(r"[\d.]+%?( \*)?|-", row[column]) for row in rows[1:])
               for column in range(len(widths))]
    lines = []
    for number, row in enumerate(rows):
        cells = [cell.rjust(width) if right else cell.ljust(width)
                 for cell, width, right in zip(row, widths, numeric)]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser(description="register activity of the measured stream")
    commands = parser.add_subparsers(dest="command", required=True)
    probe = commands.add_parser("probe")
    probe.add_argument("--tree", required=True)
    probe.add_argument("--groups", required=True)
    probe.add_argument("--out", required=True)
    probe.add_argument("rtl", nargs="+")
    window = commands.add_parser("window")
    window.add_argument("log")
    window.add_argument("--period", type=float, required=True)
    summary = commands.add_parser("report")
    summary.add_argument("--out", required=True)
    summary.add_argument("--counts", required=True)
    summary.add_argument("--stream", required=True)
    summary.add_argument("--period", type=float, required=True)
    summary.add_argument("--header", action="append", default=[])
    arguments = parser.parse_args()

    try:
        if arguments.command == "probe":
            modules = set()
            for path in arguments.rtl:
                try:
                    modules |= set(re.findall(r"^module\s+(\w+)", open(path).read(), re.M))
                except OSError as error:
                    fail(f"cannot read {path}: {error.strerror}")
            design = Design(arguments.tree, modules)
            flops = registers(design)
            groups, members = resolve_groups(design, flops, read_groups(arguments.groups))
            code, manifest = build_probe(flops, groups, members, arguments.groups)
            with open(f"{arguments.out}/liu_activity_probe.sv", "w") as file:
                file.write(code)
            with open(f"{arguments.out}/manifest.json", "w") as file:
                json.dump(manifest, file)
            print(f"probe: {len(manifest['registers'])} registers, {len(groups)} groups, "
                  f"{manifest['enable_words']} enable words")
        elif arguments.command == "window":
            start, end, cycles = read_window(arguments.log, arguments.period)
            print(f"{start:.3f} {end:.3f} {cycles}")
        else:
            manifest = json.load(open(f"{arguments.out}/manifest.json"))
            start, end, cycles = read_window(arguments.stream, arguments.period)
            counts = read_counts(arguments.counts, manifest)
            table, listings = report(manifest, counts, (start, end, cycles, arguments.period), arguments.header)
            with open(f"{arguments.out}/activity.txt", "w") as file:
                file.write("\n".join(table) + "\n")
            for level, lines in listings.items():
                with open(f"{arguments.out}/registers_{level}.txt", "w") as file:
                    file.write("\n".join(arguments.header + [""] + lines) + "\n")
            print("\n".join(table))
    except Failure as error:
        print(f"FAIL activity: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
