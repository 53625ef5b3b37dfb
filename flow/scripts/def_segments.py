#!/usr/bin/env python3
"""Write a copy of a DEF in which every routed wire segment and every via of the NETS section is
a path of its own, for the GDS writer.

The DEF gives a wire's extension for each segment at each of its two points: with no value, the
wire runs half its width past the point. KLayout's DEF reader joins a path's short first or last
segment into its neighbour ("Joining path ... because of short-edged begin or end segments") and
keeps only the joined path's two end extensions, so metal that the database has past an interior
point is left out of the GDS. Given one segment per path, it draws each segment as the DEF means.

Only the routing of NETS changes; every other line is copied as it is. A construct that this
script does not know (RECT, VIRTUAL, MASK, TAPER, STYLE, a via orientation) stops it with an
error, so it never writes a DEF that says less than the one that it read.

usage: def_segments.py IN.def OUT.def
"""
import re
import sys

TOKEN = re.compile(r'\(|\)|[^\s()]+')


def point_text(point):
    x, y, ext = point
    return f'( {x} {y} )' if ext is None else f'( {x} {y} {ext} )'


def split_wire(tokens, vias, layers):
    """One wire (layer, then points and vias) as a list of 'LAYER ...' pieces, one per segment
    or via."""
    layer = tokens[0]
    if layer not in layers:
        raise ValueError(f'unknown routing layer {layer}')
    pieces = []
    current = None
    i = 1
    while i < len(tokens):
        token = tokens[i]
        if token == '(':
            close = tokens.index(')', i)
            values = tokens[i + 1:close]
            if len(values) not in (2, 3):
                raise ValueError(f'point with {len(values)} values')
            x = current[0] if values[0] == '*' else int(values[0])
            y = current[1] if values[1] == '*' else int(values[1])
            ext = int(values[2]) if len(values) == 3 else None
            point = (x, y, ext)
            if current is not None and (x, y) != current[:2] or current is not None and ext is not None:
                pieces.append(f'{layer} {point_text(current)} {point_text(point)}')
            current = point
            i = close + 1
        elif token in vias:
            if current is None:
                raise ValueError(f'via {token} before any point')
            pieces.append(f'{layer} ( {current[0]} {current[1]} ) {token}')
            bottom, top = vias[token]
            if layer == bottom:
                layer = top
            elif layer == top:
                layer = bottom
            else:
                raise ValueError(f'via {token} does not touch {layer}')
            current = (current[0], current[1], None)
            i += 1
        else:
            raise ValueError(f'unknown routing construct {token}')
    if current is not None and not pieces:
        pieces.append(f'{layer} {point_text(current)}')
    return pieces


def split_statement(statement, vias, layers):
    """A net's statement with its routing rewritten, or as it was if it has none."""
    match = re.search(r'\+\s*ROUTED\b', statement)
    if not match:
        return statement
    rest = statement[match.end():]
    end = re.search(r'\+\s*[A-Z]', rest)
    routing = rest[:end.start()] if end else rest
    tail = rest[end.start():] if end else ''
    pieces = []
    for wire in re.split(r'\bNEW\b', routing):
        tokens = TOKEN.findall(wire)
        if tokens:
            pieces.extend(split_wire(tokens, vias, layers))
    indent = '\n      '
    text = '+ ROUTED ' + pieces[0] + ''.join(indent + 'NEW ' + piece for piece in pieces[1:])
    return statement[:match.start()] + text + indent + tail.lstrip() if tail else \
        statement[:match.start()] + text + ' '


def via_layers(text):
    """Bottom and top routing layer of each via that the DEF defines or uses from the LEF."""
    vias = {}
    layers = {f'M{n}' for n in range(1, 10)} | {'Pad'}
    for n in range(1, 9):
        vias[f'VIA{n}{n + 1}'] = (f'M{n}', f'M{n + 1}')
    start = text.find('\nVIAS ')
    if start >= 0:
        section = text[start:text.index('\nEND VIAS', start)]
        for name, body in re.findall(r'-\s+(\S+)(.*?);', section, re.S):
            metals = sorted(set(re.findall(r'\bM(\d)\b', body)), key=int)
            if len(metals) != 2:
                raise ValueError(f'via {name}: cannot tell its two metal layers')
            vias[name] = (f'M{metals[0]}', f'M{metals[1]}')
    return vias, layers


def main(source, target):
    text = open(source).read()
    vias, layers = via_layers(text)
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    header_end = text.index(';', start) + 1
    statements = text[header_end:end].split(';')
    rewritten = [split_statement(s, vias, layers) for s in statements[:-1]] + [statements[-1]]
    with open(target, 'w') as out:
        out.write(text[:header_end] + ';'.join(rewritten) + text[end:])


if __name__ == '__main__':
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    try:
        main(sys.argv[1], sys.argv[2])
    except ValueError as error:
        sys.exit(f'def_segments.py: {error}')
