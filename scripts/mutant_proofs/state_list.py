# Lists the state of the harness (flip-flops and latches written in SystemVerilog) as hierarchical names
import json, subprocess, sys, pathlib, re
d = pathlib.Path(sys.argv[1])
sby = (d / 'proof.sby').read_text()
srcs = [l for l in sby.split('[files]')[1].split('\n') if l.strip()]
common = [s for s in srcs if s.endswith('.v')]
sv = [s for s in srcs if s.endswith('.sv')]
order = [s for s in sv if not s.endswith(('mut.sv', 'harness.sv'))] + [s for s in sv if s.endswith('mut.sv')] + [s for s in sv if s.endswith('harness.sv')]
script = (f"read_verilog -formal {' '.join(c for c in common if 'clock' in c or 'unknown' in c or 'hold' in c)}; "
          f"read_verilog {' '.join(c for c in common if 'cells' in c)}; "
          f"read_slang --top harness {' '.join(order)}; hierarchy -top harness; proc; flatten; write_json {d}/state.json")
subprocess.run(['yosys', '-q', '-p', script], check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
j = json.load(open(d / 'state.json'))['modules']['harness']
names = set()
for name, c in j['cells'].items():
    if re.match(r'\$(a?l?dffe?|adffe?|sdffc?e?|dlatch|aldffe?|dffsre?|ff)$', c['type']) and name.startswith('$driver$'):
        names.add(name[len('$driver$'):])
for n in sorted(names):
    print(n)
