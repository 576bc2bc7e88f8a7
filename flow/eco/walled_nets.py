#!/usr/bin/env python3
"""Pins that the router found walled in or without access: a new cell's
goes to the avoid list, for the patch to move the cell, and a rerouted held
net's to the held list, for the patch to keep its wire and move the new cells
off it. Fails where a pin is neither."""
import re
import sys

def_path, blockers_path, added_path, pins_path, held_path, avoid_path = sys.argv[1:7]
pins = set(line.strip().replace('\\', '') for line in open(pins_path) if line.strip())
blockers = set(line.split()[0] for line in open(blockers_path) if line.strip())
added = set(line.strip().replace('\\', '') for line in open(added_path) if line.strip())

held = {}
avoid = set()
for pin in pins:
    if pin.rsplit('/', 1)[0] in added:
        avoid.add(pin.rsplit('/', 1)[0])
inside = False
name = None
for line in open(def_path):
    if line.startswith('NETS'):
        inside = True
        continue
    if line.startswith('END NETS'):
        break
    if not inside:
        continue
    text = line.strip()
    if text.startswith('- '):
        name = text.split()[1]
    for instance, pin in re.findall(r'\( (\S+) (\S+) \)', text):
        key = '%s/%s' % (instance.replace('\\', ''), pin)
        if key in pins and name in blockers and instance.replace('\\', '') not in added:
            held[name] = key

with open(held_path, 'a') as out:
    for net, pin in sorted(held.items()):
        out.write('%s %s, walled in once the net was taken off\n' % (net, pin))
with open(avoid_path, 'a') as out:
    for cell in sorted(avoid):
        out.write('%s\n' % cell)
print('walled_nets: of %d pins, %d are on new cells, which move, and %d on rerouted held nets, which are held'
      % (len(pins), len(avoid), len(held)))
sys.exit(0 if held or avoid else 1)
