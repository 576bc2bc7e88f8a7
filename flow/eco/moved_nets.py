#!/usr/bin/env python3
"""The held nets that the router moved to make way for the listed ones.

Compares the patched DEF with the routed one: outside the NETS section both
must be the same, line for line; a net that is not listed and whose entry
differs is a moved net. None may have wire on TopMetal1 or TopMetal2, or a
partition pin, in either DEF. The router may add antenna diodes in place of
fillers. Writes the moved nets, and the listed and moved nets together for
the read-back check."""
import argparse
import sys


def sections(path):
    head = []
    nets = {}
    order = []
    inside = False
    name = None
    for line in open(path, encoding='latin-1'):
        if line.startswith('NETS '):
            inside = True
            continue
        if line.startswith('END NETS'):
            inside = False
            continue
        if inside:
            text = line.strip()
            if text.startswith('- '):
                name = text.split()[1]
                nets[name] = []
                order.append(name)
            if name is not None:
                nets[name].append(text)
        else:
            head.append(line)
    return head, nets, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('patched')
    parser.add_argument('routed')
    parser.add_argument('listed')
    parser.add_argument('moved')
    parser.add_argument('checked')
    arguments = parser.parse_args()

    listed = set(line.strip() for line in open(arguments.listed) if line.strip())
    head_in, nets_in, order_in = sections(arguments.patched)
    head_out, nets_out, order_out = sections(arguments.routed)
    errors = []
    # The router may add antenna diodes in place of fillers; nothing else
    # outside the nets may change
    def plain(head):
        return [line for line in head if not any(word in line for word in ('sg13g2_fill', 'sg13g2_antennanp', 'ANTENNA_', 'FILLER_'))
                and not line.startswith('COMPONENTS ')]
    if plain(head_in) != plain(head_out):
        errors.append('the DEF differs outside its NETS section, besides antenna diodes and fillers')
    diodes = [line.split()[1] for line in head_out if 'sg13g2_antennanp' in line and line not in head_in]
    if set(order_in) != set(order_out):
        errors.append('the two DEF files hold different nets')
    moved = []
    for name in order_in:
        if name in listed or name not in nets_out or nets_in[name] == nets_out[name]:
            continue
        text = ' '.join(nets_in[name] + nets_out[name])
        if 'TopMetal1' in text or 'TopMetal2' in text or '( u_beam' in text:
            errors.append('net %s has TopMetal1 or TopMetal2 wire or a partition pin, and moved' % name)
        moved.append(name)
    for error in errors[:20]:
        print('moved_nets: FAIL: %s' % error)
    if errors:
        sys.exit(1)
    with open(arguments.moved, 'w') as out:
        out.write(''.join('%s\n' % name for name in moved))
    with open(arguments.checked, 'w') as out:
        out.write(''.join('%s\n' % name for name in sorted(listed | set(moved))))
    print('moved_nets: %d listed nets routed, %d held nets moved by the router to make way, %d antenna diodes added'
          % (len(listed), len(moved), len(diodes)))


if __name__ == '__main__':
    main()
