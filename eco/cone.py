import json
import os
import sys

import odb

# Registers are matched by name between the two syntheses, gates and nets are not, and ABC
# restructures the whole netlist for any change, so the change is found from the new state
# elements (flops, clock gates, latches, macros): an element whose input reaches back to a new
# element's output has changed. The equivalence check of the ECO netlist with the patched
# synthesis then holds every other element to its base function. The gates behind the changed
# inputs and behind the new elements' inputs form the patch.

base_file = os.environ["ECO_BASE_SYNTH"]
patched_file = os.environ["ECO_PATCHED_SYNTH"]
output = os.environ["ECO_CONE"]


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


base = load(base_file)
patched = load(patched_file)
sys.setrecursionlimit(100000)


def is_state(inst):
    master = inst.getMaster()
    return master.isSequential() or master.isBlock() or master.getName().startswith("ICG")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def states(block):
    return {inst.getName(): inst for inst in block.getInsts() if is_state(inst)}


base_states = states(base)
patched_states = states(patched)
missing = sorted(set(base_states) - set(patched_states))
if missing:
    sys.exit(f"ERROR cone: {len(missing)} state elements of the base are not in the patched synthesis, "
             f"first {missing[:5]}")

new_states = sorted(set(patched_states) - set(base_states))
for name in base_states:
    if patched_states[name].getMaster().getName() != base_states[name].getMaster().getName():
        sys.exit(f"ERROR cone: {name} is {base_states[name].getMaster().getName()} in the base and "
                 f"{patched_states[name].getMaster().getName()} in the patched synthesis")

# forward from the new elements' outputs through gates to the inputs that they reach
changed = []
reached_outputs = []
seen = set()
front = [iterm.getNet() for name in new_states for iterm in patched_states[name].getITerms()
         if iterm.isOutputSignal() and iterm.getNet() is not None]
while front:
    net = front.pop()
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    reached_outputs += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for load in net.getITerms():
        if not load.isInputSignal():
            continue
        inst = load.getInst()
        if is_state(inst):
            if inst.getName() not in new_states:
                changed.append((inst.getName(), load.getMTerm().getName()))
        else:
            front += [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]
changed = sorted(set(changed))
if reached_outputs:
    sys.exit(f"ERROR cone: new elements reach outputs {reached_outputs[:5]}")

# the patch: gates behind every changed input and every input of a new element
cells = {}
nets = {}


def collect(net):
    name = net.getName()
    if name in nets:
        return name
    ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    source = driver(net)
    if ports:
        nets[name] = {"kind": "port", "port": ports[0]}
    elif source is None:
        sys.exit(f"ERROR cone: net {name} has no driver")
    elif is_state(source.getInst()):
        inst_name = source.getInst().getName()
        kind = "new_state" if inst_name in new_states else "state"
        nets[name] = {"kind": kind, "inst": inst_name, "pin": source.getMTerm().getName()}
    else:
        inst = source.getInst()
        nets[name] = {"kind": "new", "driver": inst.getName()}
        pins = {}
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
                continue
            pins[iterm.getMTerm().getName()] = iterm.getNet().getName()
        cells[inst.getName()] = {"master": inst.getMaster().getName(), "pins": pins}
        for iterm in signal_inputs(inst):
            collect(iterm.getNet())
    return name


targets = []
for name in new_states:
    inst = patched_states[name]
    pins = {}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        pin = iterm.getMTerm().getName()
        pins[pin] = iterm.getNet().getName()
        if iterm.isInputSignal() and not iterm.isClocked():
            collect(iterm.getNet())
    targets.append({"inst": name, "new": True, "master": inst.getMaster().getName(), "pins": pins})
for name, pin in changed:
    iterm = patched_states[name].findITerm(pin)
    if iterm.isClocked():
        sys.exit(f"ERROR cone: the clock of {name} changes")
    targets.append({"inst": name, "new": False, "pin": pin, "net": collect(iterm.getNet())})

# a new element's output net reaches only patch gates and new elements
for name in new_states:
    for iterm in patched_states[name].getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        for load in iterm.getNet().getITerms():
            if load.isInputSignal() and load.getInst().getName() not in cells and load.getInst().getName() not in new_states:
                sys.exit(f"ERROR cone: new {name} feeds {load.getInst().getName()}, which is not in the patch")

with open(output, "w") as handle:
    json.dump({"targets": targets, "cells": cells, "nets": nets}, handle, indent=1, sort_keys=True)
print(f"cone: {len(new_states)} new state elements, {len(changed)} changed inputs "
      f"({', '.join(f'{n}/{p}' for n, p in changed[:10])}), {len(cells)} gates in the patch")
