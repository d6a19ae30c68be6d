import re
import sys

# Reconnects SI of the middle flop of one chain to the net that feeds the middle flop of
# another chain, in a flat netlist. The victim chain then carries the other chain's pattern.
if len(sys.argv) != 6:
    print("usage: scan_shift_break.py NETLIST CHAINS VICTIM_CHAIN DONOR_CHAIN OUT")
    sys.exit(2)
netlist, chains_file, victim_chain, donor_chain, out = sys.argv[1:]

chains = {}
with open(chains_file) as handle:
    for line in handle:
        fields = line.split()
        chains[fields[1]] = fields[5:]
for chain in (victim_chain, donor_chain):
    if len(chains.get(chain, [])) < 3:
        print(f"scan_shift_break: chain {chain} is missing or too short")
        sys.exit(1)

with open(netlist) as handle:
    text = handle.read()


def scan_input(name):
    """Span and net of the SI connection of instance NAME."""
    start = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
    if not start:
        print(f"scan_shift_break: no instance {name}")
        sys.exit(1)
    end = text.index(";", start.end())
    found = re.compile(r"\.SI\(([^)]*)\)").search(text, start.end(), end)
    if not found:
        print(f"scan_shift_break: {name} has no SI connection")
        sys.exit(1)
    return found.span(1), found.group(1).strip()


victim = chains[victim_chain][len(chains[victim_chain]) // 2]
donor = chains[donor_chain][len(chains[donor_chain]) // 2]
(begin, finish), old_net = scan_input(victim)
_, new_net = scan_input(donor)
with open(out, "w") as handle:
    handle.write(text[:begin] + new_net + text[finish:])
print(f"scan_shift_break: {victim} SI moved from {old_net} to {new_net} (chain {donor_chain})")
