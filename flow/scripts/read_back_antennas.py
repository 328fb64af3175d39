# Antenna figures of the abstracts as the router reads them

import os
import re
import sys

import openroad

lefs = os.environ["READBACK_LEFS"].split()
blocks = os.environ["READBACK_BLOCKS"].split()

# Read the figures from each abstract's text, pin by pin. A figure on
# several layers counts what has joined the pin up to each, so the largest
# is the pin's whole area.
written = {}
for path in lefs:
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro in blocks:
                pin = words[1]
                written.setdefault(macro, {})[pin] = {"gate": 0.0, "diffusion": 0.0, "layers": 0}
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                key = "gate" if words[0] == "ANTENNAGATEAREA" else "diffusion"
                written[macro][pin][key] = max(written[macro][pin][key], float(words[1]))
                written[macro][pin]["layers"] += "LAYER" in words

# Load the same files into the database
tech = openroad.Tech()
for path in lefs:
    tech.readLef(path)
db = tech.getDB()

# Compare what the database holds with the text
failures = 0
for name in blocks:
    master = db.findMaster(name)
    if master is None:
        print(f"read_back_antennas: no macro {name}")
        failures += 1
        continue
    counts = {"gate": 0, "diffusion": 0}
    example = None
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = mterm.getName()
        gate_areas = []
        if mterm.hasDefaultAntennaModel():
            gate_areas = mterm.getDefaultAntennaModel().getGateArea()
        diffusion_areas = mterm.getDiffArea()
        gate = max((area for area, _ in gate_areas), default=0.0)
        diffusion = max((area for area, _ in diffusion_areas), default=0.0)
        layers = [layer.getName() for _, layer in gate_areas + diffusion_areas if layer is not None]
        expected = written.get(name, {}).get(pin)
        if expected is None:
            print(f"read_back_antennas: {name} pin {pin} is not in the text")
            failures += 1
            continue
        for key, value in (("gate", gate), ("diffusion", diffusion)):
            if abs(value - expected[key]) > 1e-4:
                print(f"read_back_antennas: {name} pin {pin} {key} area {value:.4f} read, "
                      f"{expected[key]:.4f} written")
                failures += 1
            if value > 0:
                counts[key] += 1
        if len(layers) != expected["layers"]:
            print(f"read_back_antennas: {name} pin {pin} has {expected['layers']} figures on a layer, "
                  f"{len(layers)} read with their layer")
            failures += 1
        if example is None and gate > 0 and mterm.getIoType() == "INPUT":
            example = f"{pin} gate area {gate:.4f} um2 on {' '.join(layers)}"
    pins = sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))
    print(f"read_back_antennas: {name} {pins} signal pins, {counts['gate']} with gate area, "
          f"{counts['diffusion']} with diffusion area; e.g. {example}")
    if counts["gate"] == 0 or counts["diffusion"] == 0:
        print(f"read_back_antennas: {name} has no antenna figures")
        failures += 1

if failures:
    print(f"read_back_antennas: FAILED with {failures} faults")
    sys.exit(1)
print("read_back_antennas: PASS")
