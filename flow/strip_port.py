#!/usr/bin/env python3
# =============================================================================
# strip_port.py
# Turns one output port of a netlist into a wire
# =============================================================================
import re, sys
source, target, port = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
header = re.search(r'module\s+\w+\s*\((.*?)\);', text, re.S)
ports = [name.strip() for name in header.group(1).split(',')]
kept = [name for name in ports if name != port]
if len(kept) == len(ports):
    sys.exit(f'port {port} not found in {source}')
text = text[:header.start(1)] + ', '.join(kept) + text[header.end(1):]
text, count = re.subn(r'\boutput(\s*\[[^\]]*\])?\s+' + port + r'\s*;', lambda m: 'wire' + (m.group(1) or '') + ' ' + port + ';', text)
if count != 1:
    sys.exit(f'declaration of {port} not found in {source}')
open(target, 'w').write(text)
