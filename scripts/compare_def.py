#!/usr/bin/env python3
# Outline and pin comparison of two DEF files
import sys


# Read the header and the PINS section
def read_def(path):
    header = {}
    pins = {}
    order = []
    statement = []
    in_pins = False
    with open(path) as def_file:
        for line in def_file:
            text = line.strip()
            if not text:
                continue
            if not in_pins:
                words = text.rstrip(';').split() or ['']
                if words[0] in ('DESIGN', 'UNITS', 'DIEAREA'):
                    header[words[0]] = ' '.join(words[1:])
                elif words[0] == 'PINS':
                    header['PINS'] = words[1]
                    in_pins = True
                continue
            if text.startswith('END PINS'):
                break
            statement.extend(text.replace('(', ' ( ').replace(')', ' ) ').split())
            if statement[-1] == ';':
                name, record = parse_pin(statement[:-1], path)
                if name in pins:
                    sys.exit(f'compare_def: ERROR pin {name} appears twice in {path}')
                pins[name] = record
                order.append(name)
                statement = []
    if not in_pins:
        sys.exit(f'compare_def: ERROR {path} has no PINS section')
    if statement:
        sys.exit(f'compare_def: ERROR {path} ends inside a pin statement')
    return header, pins, order


# Split a pin statement into its attributes and its ports
# A pin without + PORT carries one implicit port, so both forms compare alike.
def parse_pin(words, path):
    if len(words) < 2 or words[0] != '-':
        sys.exit(f'compare_def: ERROR unreadable pin statement in {path}: {" ".join(words[:6])}')
    name = words[1]
    attributes = {}
    ports = []
    port = None
    index = 2
    while index < len(words):
        if words[index] != '+':
            index += 1
            continue
        key = words[index + 1]
        following = []
        index += 2
        while index < len(words) and words[index] != '+':
            following.append(words[index])
            index += 1
        if key == 'PORT':
            port = {'shapes': [], 'place': None}
            ports.append(port)
            continue
        if key in ('LAYER', 'POLYGON', 'VIA', 'FIXED', 'PLACED', 'COVER'):
            if port is None:
                port = {'shapes': [], 'place': None}
                ports.append(port)
            if key in ('FIXED', 'PLACED', 'COVER'):
                port['place'] = f'{key} {" ".join(following)}'
            else:
                port['shapes'].append(f'{key} {" ".join(following)}')
            continue
        attributes[key] = ' '.join(following)
    record = {'attributes': attributes, 'ports': []}
    for number, port in enumerate(ports):
        record['ports'].append((number, tuple(sorted(port['shapes'])), port['place']))
    return name, record


# Describe one pin's difference, item by item
def pin_differences(name, frozen, eco):
    found = []
    for key in sorted(set(frozen['attributes']) | set(eco['attributes'])):
        before = frozen['attributes'].get(key)
        after = eco['attributes'].get(key)
        if before != after:
            found.append(f'pin {name} {key.lower()}: {before} -> {after}')
    if len(frozen['ports']) != len(eco['ports']):
        found.append(f'pin {name} ports: {len(frozen["ports"])} -> {len(eco["ports"])}')
        return found
    for (number, shapes_before, place_before), (_, shapes_after, place_after) in zip(frozen['ports'], eco['ports']):
        if shapes_before != shapes_after:
            layers_before = sorted({shape.split()[1] for shape in shapes_before})
            layers_after = sorted({shape.split()[1] for shape in shapes_after})
            if layers_before != layers_after:
                found.append(f'pin {name} port {number} layer: {" ".join(layers_before)} -> {" ".join(layers_after)}')
            else:
                found.append(f'pin {name} port {number} shape: {"; ".join(shapes_before[:2])} -> {"; ".join(shapes_after[:2])}')
        if place_before != place_after:
            found.append(f'pin {name} port {number} place and orientation: {place_before} -> {place_after}')
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: compare_def.py FROZEN.def ECO.def')
    frozen_path, eco_path = sys.argv[1:]
    print(f'compare_def: frozen {frozen_path}')
    print(f'compare_def: eco    {eco_path}')
    frozen_header, frozen_pins, frozen_order = read_def(frozen_path)
    eco_header, eco_pins, eco_order = read_def(eco_path)

    # Compare the header
    differences = []
    for key in ('DESIGN', 'UNITS', 'DIEAREA', 'PINS'):
        before = frozen_header.get(key)
        after = eco_header.get(key)
        if before is None or after is None:
            differences.append(f'{key.lower()}: missing in {"frozen" if before is None else "eco"} DEF')
        elif before != after:
            differences.append(f'{key.lower()}: {before} -> {after}')

    # Compare the pins by name, then their order in the file
    for name in frozen_order:
        if name not in eco_pins:
            differences.append(f'pin {name}: missing in the eco DEF')
        else:
            differences.extend(pin_differences(name, frozen_pins[name], eco_pins[name]))
    for name in eco_order:
        if name not in frozen_pins:
            differences.append(f'pin {name}: added in the eco DEF')
    if not differences and frozen_order != eco_order:
        differences.append('pin order in the PINS section differs')

    print(f'compare_def: {len(frozen_order)} pins, die area {frozen_header.get("DIEAREA")}')
    for difference in differences:
        print(f'compare_def: DIFFERS {difference}')
    if differences:
        print(f'compare_def: FAIL {len(differences)} differences')
        return 1
    print('compare_def: PASS outline and every pin are identical')
    return 0


if __name__ == '__main__':
    sys.exit(main())
