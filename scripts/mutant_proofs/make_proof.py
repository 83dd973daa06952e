# Generator of the equivalence proofs of the mutation survivors (see README.txt).
# Run from the project root; the proofs are written under build/mutant_proofs.
import os, pathlib, sys, re, subprocess
here = pathlib.Path(__file__).resolve().parent
root = pathlib.Path(os.environ.get('PROOF_DIR', 'build/mutant_proofs')).resolve()
formal = root
rtl = pathlib.Path('rtl').resolve()
lead_lemmas = ["if (core_reset_n && u_seq.run_pending && u_seq.lead_count >= 4'd1 && u_seq.lead_count <= 4'd8) %s (u_fetch.fetch_en && u_fetch.fetch_addr[7:3] == 5'd0 && u_fetch.fetch_addr[2:0] == 3'(u_seq.lead_count - 4'd1));", "if (core_reset_n && u_seq.run_pending && u_seq.lead_count >= 4'd1 && u_seq.lead_count <= 4'd4) %s (u_fetch.zone_enable && u_fetch.zone_addr[6:2] == 5'd0 && u_fetch.zone_addr[1:0] == 2'(u_seq.lead_count - 4'd1));", "if (core_reset_n && u_seq.run_pending && u_seq.lead_count >= 4'd2 && u_seq.lead_count <= 4'd5) %s (u_fetch.capture && u_fetch.capture_word == 2'(u_seq.lead_count - 4'd2));"]

# The write-port and read-use checks of the harness hold for every slice mutant; these add each mutant's own
outputs = "assert (mut_rdata == gold_rdata && mut_sum_a == gold_sum_a && mut_sum_b == gold_sum_b && mut_valid == gold_valid);"
fresh_assert = "if (u_gold.table_switch) assert (written == 8'hFF);"
fresh_assume = "if (u_gold.table_switch) assume (written == 8'hFF);"
shadow = [f"if (written[{w}]) assert (u_mut.u_tables.g_shadow[{w}].data == u_gold.u_tables.g_shadow[{w}].data);" for w in range(8)]
seq_exclude = ['fetch_en', 'fetch_addr', 'zone_enable', 'zone_addr', 'capture', 'capture_word', 'next_gains',
               'next_length', 'u_macro.csb1_reg', 'u_macro.addr1_reg', 'fetch_enable_q', 'fetch_addr_q', 'shadow_write',
               'shadow_word', 'u_table.u_macro.csb1_reg', 'u_table.u_macro.addr1_reg'] + [f'u_tables.g_shadow[{w}].data' for w in range(8)]
seq_pairs = [('u_seq_gold.', 'u_seq_mut.'), ('u_fetch_gold.', 'u_fetch_mut.'), ('u_zram_gold.', 'u_zram_mut.'),
             ('u_gold.', 'u_mut.'), ('u_tgc_gold.', 'u_tgc_mut.')]

t109_checks = [
  "if (u_seq_gold.zone != 5'd0) assert (u_seq_gold.tables_valid);",
  "if (core_reset_n && u_seq_gold.zone == 5'd31 && u_seq_gold.lead_count == 4'd0) assume (!u_fetch_gold.fetch_en && !u_gold.fetch_enable_q && !u_gold.shadow_write);",
  "if (u_gold.shadow_write) assert (u_mut.shadow_write && u_mut.shadow_word == u_gold.shadow_word);",
] + [l.replace('u_seq.', 'u_seq_gold.').replace('u_fetch.', 'u_fetch_gold.') % 'assume' for l in lead_lemmas] + [
  "if (core_reset_n && u_seq_gold.zone == 5'd31 && u_seq_gold.lead_count == 4'd0 && !u_gold.table_switch) assume (written == 8'd0);",
  "if (u_seq_gold.run_pending) assert (u_seq_gold.tables_valid);",
  "if (u_seq_gold.seq_frame_valid) assert (u_seq_gold.tables_valid);",
  "if (u_seq_gold.lead_count != 4'd0 && u_seq_gold.tables_valid) assert (u_seq_gold.run_pending);",
  "if (core_reset_n && (u_seq_gold.zone != 5'd31 || u_seq_gold.lead_count >= 4'd6)) assert (u_fetch_mut.next_gains == u_fetch_gold.next_gains && u_fetch_mut.next_length == u_fetch_gold.next_length);",
  "if (core_reset_n && (u_seq_gold.zone != 5'd31 || u_seq_gold.lead_count >= 4'd1)) assert (u_fetch_mut.fetch_en == u_fetch_gold.fetch_en && u_fetch_mut.fetch_addr == u_fetch_gold.fetch_addr && u_fetch_mut.zone_enable == u_fetch_gold.zone_enable && u_fetch_mut.zone_addr == u_fetch_gold.zone_addr);",
  "if (core_reset_n && (u_seq_gold.zone != 5'd31 || u_seq_gold.lead_count >= 4'd2)) assert (u_fetch_mut.capture == u_fetch_gold.capture && u_fetch_mut.capture_word == u_fetch_gold.capture_word && u_mut.fetch_enable_q == u_gold.fetch_enable_q && u_mut.fetch_addr_q == u_gold.fetch_addr_q && u_zram_mut.u_macro.csb1_reg == u_zram_gold.u_macro.csb1_reg && u_zram_mut.u_macro.addr1_reg == u_zram_gold.u_macro.addr1_reg);",
  "if (core_reset_n && (u_seq_gold.zone != 5'd31 || u_seq_gold.lead_count >= 4'd3)) assert (u_mut.shadow_write == u_gold.shadow_write && u_mut.shadow_word == u_gold.shadow_word && u_mut.u_table.u_macro.csb1_reg == u_gold.u_table.u_macro.csb1_reg && u_mut.u_table.u_macro.addr1_reg == u_gold.u_table.u_macro.addr1_reg);",
] + [f"if (written[{w}]) assert (u_mut.u_tables.g_shadow[{w}].data == u_gold.u_tables.g_shadow[{w}].data);" for w in range(8)]


s104_helpers = [
  "assert (u_gold.shadow_word == u_gold.u_table.u_macro.addr1_reg[2:0]);",
  "if (core_reset_n) assert (u_fetch.fetch_addr[8] == u_seq.current_half);",
  "if (core_reset_n) assert (u_gold.fetch_addr_q[8] == (swap_lead1 ? next_half : u_seq.current_half));",
  "if (core_reset_n) assert (u_gold.u_table.u_macro.addr1_reg[8] == (swap_lead1 || swap_lead2 ? next_half : u_seq.current_half));",
  "if (core_reset_n && slice_write[0]) assert (table_addr[8] == (swap_lead1 ? u_seq.current_half : next_half));",
  "if (core_reset_n && u_gold.table_write_q) assert (u_gold.table_addr_q[8] == (swap_lead1 || swap_lead2 ? u_seq.current_half : next_half));",
  "if (core_reset_n && gold_write) assert (u_gold.u_table.u_macro.addr0_reg[8] == (swap_lead1 || swap_lead2 || swap_lead3 ? u_seq.current_half : next_half));",
  "if (core_reset_n && swap_lead1) assert (u_fetch.fetch_en && u_fetch.fetch_addr[2:0] == 3'd0);",
  "if (core_reset_n && swap_lead2) assert (u_gold.fetch_enable_q && u_gold.fetch_addr_q[2:0] == 3'd0);",
  "if (core_reset_n && swap_lead3) assert (u_gold.shadow_write && u_gold.shadow_word == 3'd0);",
  "if (core_reset_n && gold_write && !u_gold.shadow_write && written[u_gold.shadow_word]) assert (u_gold.u_table.u_macro.addr0_reg != u_gold.u_table.u_macro.addr1_reg);",
  "if (core_reset_n && !u_gold.shadow_write && u_mut.shadow_write && written[u_gold.shadow_word]) assert (data_slice1 == u_gold.u_tables.shadow[u_gold.shadow_word]);",
]

glemma = "if (core_reset_n && u_seq.zone == 5'd31 && u_seq.lead_count == 4'd0) %s (!u_fetch.fetch_en && !u_gold.fetch_enable_q && !u_gold.shadow_write);"
mutants = {
 'glemma': dict(checks=[l % 'assert' for l in lead_lemmas] + [glemma % 'assert', "if (core_reset_n && u_seq.zone == 5'd31 && u_seq.lead_count == 4'd0 && !u_gold.table_switch) assert (written == 8'd0);"], exclude=[], fresh='', lockstep=False),
 's104': dict(checks=["assert (mut_rdata == gold_rdata && mut_valid == gold_valid && mut_zone_start == gold_zone_start);"] + shadow + s104_helpers,
              exclude=['shadow_write', 'u_table.u_macro.csb1_reg'] + [f'u_tables.g_shadow[{w}].data' for w in range(8)],
              fresh=fresh_assume, sram='sram_consistent.sv', rename={'fetch_enable_q': 'fetch_enable_r'}),
 't109': dict(checks=t109_checks, exclude=seq_exclude, harness='seq', module='zone_seq', pairs=seq_pairs, fresh=fresh_assume),
 # Top survivor 102: bit 13 of zone_seq's frames_left read inverted, its own hold path included, so the stored bit
 # flips on every edge that does not load it. Once a line has begun, the mutant's flop equals the gold's with bit 13
 # flipped in odd phases, and frames_left is read only while a frame is valid.
 't102': dict(checks=["if (u_seq_gold.seq_frame_valid) assert (u_seq_mut.frames_left_q == (u_seq_gold.frames_left ^ (u_seq_gold.seq_phase[0] ? 16'h2000 : 16'h0000)));"],
              exclude=['frames_left'], rename={'frames_left': 'frames_left_q'}, harness='seq', module='zone_seq', pairs=seq_pairs),
 'pfresh': dict(checks=[], exclude=[], fresh=fresh_assert, lockstep=False),
 's109': dict(checks=[outputs, "assert (mut_zone_start == gold_zone_start);",
                      "assert (u_mut.u_tables.current == u_gold.u_tables.current);",
                      "if (core_reset_n) assert (u_mut.shadow_write == u_gold.shadow_write);"] + shadow,
              exclude=['shadow_write'] + [f'u_tables.g_shadow[{w}].data' for w in range(8)], fresh=fresh_assume),
 's17': dict(checks=[outputs, "assert (mut_transport_zone_start == gold_transport_zone_start);",
                     "if (core_reset_n) assert (u_mut.sum_zone_start == u_gold.sum_zone_start);"],
             exclude=['sum_zone_start']),
 's96': dict(checks=[outputs, "assert (mut_zone_start == gold_zone_start);",
                     "if (core_reset_n) assert (u_mut.table_read_q == u_gold.table_read_q);",
                     "if (core_reset_n) assert (u_mut.u_table.u_macro.csb0_reg == u_gold.u_table.u_macro.csb0_reg);"],
             exclude=['table_read_q', 'u_table.u_macro.csb0_reg']),
 's98': dict(checks=[outputs, "assert (mut_zone_start == gold_zone_start);",
                     "assert (!(slice_write[0] && slice_read[0]));",
                     "assert (!(u_gold.table_write_q && u_gold.table_read_q));"],
             exclude=[]),
 's105': dict(checks=[outputs, "assert (mut_zone_start == gold_zone_start);", "assert (u_mut.hold == u_gold.hold);",
                      "if (core_reset_n) assert (u_mut.frame_valid_s0 == u_gold.frame_valid_s0);"],
              exclude=['frame_valid_s0']),
}
files = ['mbf_reset_sync.sv', 'table_loader.sv', 'zone_seq.sv', 'table_fetch.sv', 'mbf_slice.sv', 'mbf_slice_tables.sv',
         'mbf_bin_adder.sv', 'mbf_delay_line.sv', 'mbf_sram512x32.sv', 'mbf_clock_gate.sv', 'out_stage.sv']
pairs = [('u_gold.', 'u_mut.'), ('u_out_gold.', 'u_out_mut.')]
seq_files = ['mbf_reset_sync.sv', 'table_loader.sv', 'zone_seq.sv', 'table_fetch.sv', 'mbf_slice.sv', 'mbf_slice_tables.sv',
             'mbf_bin_adder.sv', 'mbf_delay_line.sv', 'mbf_sram512x32.sv', 'mbf_sram256x32.sv', 'mbf_clock_gate.sv', 'tgc.sv']

def sby_text(d, engine, depth, seq=False, sram=None):
    srcs = [str(rtl / f) for f in (seq_files if seq else files)]
    sram = sram or ('sram_free.sv' if seq else 'sram.sv')
    return f"""[options]
mode prove
depth {depth}
multiclock on

[engines]
{engine}

[script]
read_verilog -formal clock.v unknown.v hold.v
read_verilog cells.v
read_slang --top harness {' '.join(pathlib.Path(s).name for s in srcs)} {sram} mut.sv harness.sv
prep -top harness -flatten
opt -share_all
stat

[files]
{here / 'common' / 'clock.v'}
{here / 'common' / 'unknown.v'}
{here / 'common' / 'hold.v'}
{here / 'common' / 'cells.v'}
{here / 'common' / sram}
{d / 'mut.sv'}
{d / 'harness.sv'}
""" + '\n'.join(srcs) + '\n'

def make(name, engine, depth, tag, rename=None):
    spec = dict(mutants[name])
    rename = rename or spec.get('rename')
    free = spec['exclude']
    if tag.startswith('strict'):
        spec['exclude'] = []
    d = formal / f'{name}_{tag}'
    d.mkdir(exist_ok=True)
    seq = spec.get('harness') == 'seq'
    module = spec.get('module', 'mbf_slice')
    mut = (root / spec.get('rtl', name if name not in ('pfresh', 'glemma') else 's109') / 'rtl' / f'{module}.sv').read_text()
    mut, n = re.subn(rf'\bmodule {module}\b', f'module {module}_mut', mut)
    assert n == 1
    (d / 'mut.sv').write_text(mut)
    base = (here / ('seq_harness.sv.in' if seq else 'slice_harness.sv.in')).read_text()
    body = base.replace('@CHECKS@', '\n'.join('      ' + c for c in spec['checks']))
    body = body.replace('@FRESH@', '      ' + spec.get('fresh', ''))
    body = body.replace('@DATA@\n', (here / 'slice_data.txt').read_text() if spec.get('sram') == 'sram_consistent.sv' else '')
    body = body.replace('@BASE@\n', (here / 'slice_base.txt').read_text() if spec.get('lockstep', True) else '')
    (d / 'harness.sv').write_text(body.replace('@LOCKSTEP@', ''))
    (d / 'proof.sby').write_text(sby_text(d, engine, depth, seq, spec.get('sram')))
    if not spec.get('lockstep', True):
        (d / 'harness.sv').write_text(body.replace('@LOCKSTEP@', ''))
        return d
    names = subprocess.run(['python3', str(here / 'state_list.py'), str(d)], check=True, capture_output=True, text=True).stdout.split()
    rename = rename or {}
    lines = ['  // Both copies start from one state, and all but the mutant\'s own differences stay equal',
             '  always_comb begin']
    assumed = asserted = 0
    for n in names:
        for g, m in spec.get('pairs', pairs):
            if n.startswith(g) and 'u_cell.' not in n:
                rest = n[len(g):]
                other = m + rename.get(rest, rest)
                if other not in names:
                    print('no pair for', n, file=sys.stderr)
                    continue
                # A flop that the mutation may set apart starts free in the mutant: an async-reset flop of the
                # gold copy shows its reset value in the first step, which must not constrain the other
                if not any(rest == e or rest.startswith(e + '[') for e in free):
                    lines.append(f'    if (first) assume ({n} == {other});')
                    assumed += 1
                if not any(rest == e or rest.startswith(e + '[') for e in spec['exclude']):
                    lines.append(f'    {"" if tag.startswith("strict") else "if (armed) "}assert ({n} == {other});')
                    asserted += 1
    lines.append('  end')
    (d / 'harness.sv').write_text(body.replace('@LOCKSTEP@', '\n'.join(lines)))
    if tag.startswith('strict'):
        (d / 'proof.sby').write_text((d / 'proof.sby').read_text().replace('mode prove', 'mode bmc'))
    print(d, assumed, 'state pairs,', asserted, 'in lockstep', file=sys.stderr)
    return d

if __name__ == '__main__':
    name, engine, depth, tag = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    print(make(name, engine, depth, tag))
