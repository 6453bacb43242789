#!/usr/bin/env python3
# Hand-written mutants of the TRI64 and IRQ_ENABLE logic, each through every bench run
# Usage: scripts/mutants_tri64_irq.py [NAME ...] from the repository's root; exits 1 if any survives
import os, shutil, subprocess, sys, concurrent.futures as cf
root = os.getcwd()
base = root + '/rtl'
work = os.environ.get('MUTANT_BUILD', root + '/build/mutants_tri64_irq')
jobs = int(os.environ.get('MUTANT_JOBS', '4'))

# TRI64 reaches the lanes two cycles late: both lane copies, or only the core's admission copy
late_lane = (
    "    always @(posedge clk) begin\n        tri64_lane <= tri64;\n        tri64_close_lane <= tri64_close;\n    end\n",
    "    reg [1:0] tri64_early;\n    reg [1:0] tri64_close_early;\n\n"
    "    always @(posedge clk) begin\n        tri64_early <= {tri64_early[0], tri64};\n"
    "        tri64_close_early <= {tri64_close_early[0], tri64_close};\n"
    "        tri64_lane <= tri64_early[1];\n        tri64_close_lane <= tri64_close_early[1];\n    end\n")
late_core = [
    ("    output reg         cfg_tri64,\n", "    output wire        cfg_tri64,\n"),
    ("    reg [3:1] tri64_delay;\n",
     "    reg [3:1] tri64_delay;\n    reg       tri64_taken;\n    reg [2:1] tri64_late;\n\n"
     "    always @(posedge clk) begin\n        tri64_late <= {tri64_late[1], tri64_taken};\n    end\n\n"
     "    assign cfg_tri64 = tri64_late[2];\n"),
    ("            cfg_tri64 <= 1'b0;\n        end else if (apb_hold_sync) begin\n            cfg_tri64 <= 1'b0;\n"
     "        end else if (cfg_take) begin\n            cfg_tri64 <= bundle_tri64;",
     "            tri64_taken <= 1'b0;\n        end else if (apb_hold_sync) begin\n            tri64_taken <= 1'b0;\n"
     "        end else if (cfg_take) begin\n            tri64_taken <= bundle_tri64;"),
    ("tri64_delay <= {tri64_delay[2:1], cfg_tri64};", "tri64_delay <= {tri64_delay[2:1], tri64_taken};"),
    ("assign cfg_tri64_close = cfg_tri64 && (&tri64_delay);", "assign cfg_tri64_close = tri64_taken && (&tri64_delay);"),
]

mutants = {
 'irq_reset_10':   ('vtc_regs_apb.v', "irq_enable <= 2'b11;", "irq_enable <= 2'b10;"),
 'irq_reset_01':   ('vtc_regs_apb.v', "irq_enable <= 2'b11;", "irq_enable <= 2'b01;"),
 'en0_stuck1':     ('vtc_regs_apb.v', "(irq_sync && irq_enable[0])", "(irq_sync && 1'b1)"),
 'en1_stuck1':     ('vtc_regs_apb.v', "(irq_error_sync && irq_enable[1])", "(irq_error_sync && 1'b1)"),
 'en_swapped':     ('vtc_regs_apb.v', "(irq_sync && irq_enable[0]) || (irq_error_sync && irq_enable[1])", "(irq_sync && irq_enable[1]) || (irq_error_sync && irq_enable[0])"),
 'error_src_lost': ('vtc_regs_apb.v', "(irq_error_sync && irq_enable[1])", "(irq_sync && irq_enable[1])"),
 'irq_write_lost': ('vtc_regs_apb.v', "wire write_irq_enable = write_done && word == WORD_IRQ_ENABLE;", "wire write_irq_enable = 1'b0;"),
 'irq_read_zero':  ('vtc_regs_apb.v', "WORD_IRQ_ENABLE: local_data = {30'd0, irq_enable};", "WORD_IRQ_ENABLE: local_data = 32'd0;"),
 'irq_mask_late':  ('vtc_regs_apb.v', "wire irq_masked = (irq_sync && irq_enable[0])", "reg [1:0] en_late; always @(posedge pclk) en_late <= irq_enable;\n    wire irq_masked = (irq_sync && en_late[0])"),
 'tri64_bit1':     ('vtc_regs_apb.v', "ctrl_tri64 <= apb_pwdata[2];", "ctrl_tri64 <= apb_pwdata[1];"),
 'tri64_reset1':   ('vtc_regs_apb.v', "ctrl_tri64 <= 1'b0;", "ctrl_tri64 <= 1'b1;"),
 'tri64_read_lost':('vtc_regs_apb.v', "{29'd0, ctrl_tri64, 1'b0, ctrl_enable}", "{29'd0, 1'b0, 1'b0, ctrl_enable}"),
 'bundle_tri64_0': ('vtc_regs_apb.v', "bundle_tri64 <= ctrl_tri64;", "bundle_tri64 <= 1'b0;"),
 'core_hold_kept': ('vtc_regs_core.v', "        end else if (apb_hold_sync) begin\n            cfg_tri64 <= 1'b0;", "        end else if (1'b0) begin\n            cfg_tri64 <= 1'b0;"),
 'close_no_delay': ('vtc_regs_core.v', "assign cfg_tri64_close = cfg_tri64 && (&tri64_delay);", "assign cfg_tri64_close = cfg_tri64;"),
 'close_no_now':   ('vtc_regs_core.v', "assign cfg_tri64_close = cfg_tri64 && (&tri64_delay);", "assign cfg_tri64_close = (&tri64_delay);"),
 'close_short':    ('vtc_regs_core.v', "assign cfg_tri64_close = cfg_tri64 && (&tri64_delay);", "assign cfg_tri64_close = cfg_tri64 && tri64_delay[1];"),
 'src_merged':     ('vtc_regs_core.v', "irq_source <= region_full;", "irq_source <= region_full || axi_error;"),
 'src_error_lost': ('vtc_regs_core.v', "irq_error_source <= axi_error;", "irq_error_source <= 1'b0;"),
 'limit_62':       ('vtc_lane_remap.v', "(tris >= 7'd63)", "(tris >= 7'd62)"),
 'limit_64':       ('vtc_lane_remap.v', "(tris >= 7'd63)", "(tris >= 7'd64)"),
 'limit_eq63':     ('vtc_lane_remap.v', "(tris >= 7'd63)", "(tris == 7'd63)"),
 'close_lost':     ('vtc_lane_remap.v', "| r1_last | limit64)", "| r1_last)"),
 'wait_lost':      ('vtc_lane_input.v', "vtx_ready <= ready_next & !limit64_wait;", "vtx_ready <= ready_next;"),
 'wait_63':        ('vtc_lane_input.v', "(tris >= 7'd62)", "(tris >= 7'd63)"),
 'wait_61':        ('vtc_lane_input.v', "(tris >= 7'd62)", "(tris >= 7'd61)"),
 'wait_free':      ('vtc_lane_input.v', "& !corner[0] & !other_free;", "& !corner[0];"),
 'wait_corner':    ('vtc_lane_input.v', "& !corner[0] & !other_free;", "& (corner == 2'd0) & !other_free;"),
 'wait_any_corner': ('vtc_lane_input.v', "& !corner[0] & !other_free;", "& !other_free;"),
 'lane_close_early': ('vtc_lane.v', ".tri64_close (tri64_close_lane),", ".tri64_close (tri64_close),"),
 'lane_tri64_late':  ('vtc_lane.v', "        tri64_lane <= tri64;\n", "        tri64_lane <= tri64 & tri64_close;\n"),
 'wait_tri64':     ('vtc_lane_input.v', "wire limit64_wait = tri64 &", "wire limit64_wait = 1'b1 &"),
 'lane_late2':     ('vtc_lane.v', *late_lane),
 'core_late2':     ('vtc_regs_core.v', late_core),
}
sel = sys.argv[1:] or list(mutants)
runs = [l.split('=',1) for l in open(root+'/tools/sim.mk').read().splitlines() if l.startswith('BENCH_ARGS_')]
runs = [(k.strip()[len('BENCH_ARGS_'):], v.strip().split()) for k,v in runs]
tb = ['tb/vtc_model_pkg.sv','tb/vtc_bench_pkg.sv','tb/nechako_tb.sv']
macros = [root+'/macros/'+f for f in sorted(os.listdir(root+'/macros')) if f.endswith('.v')]
def build(name):
    d = f'{work}/{name}'
    shutil.rmtree(d, ignore_errors=True)
    shutil.copytree(base, d+'/rtl')
    f, *edits = mutants[name]
    if len(edits) == 2: edits = [tuple(edits)]
    else: edits = edits[0]
    p = d+'/rtl/'+f
    t = open(p).read()
    for old, new in edits:
        assert t.count(old)==1, (name, old, t.count(old))
        t = t.replace(old, new)
    open(p,'w').write(t)
    files = [d+'/rtl/'+x for x in sorted(os.listdir(d+'/rtl')) if x.endswith('.v')] + [d+'/rtl/lib/'+x for x in sorted(os.listdir(d+'/rtl/lib'))]
    cmd = ['verilator','--binary','--timing','-Wno-fatal','-Wno-lint','-Wno-style','-j','1','--x-initial','unique','--x-assign','unique','--top-module','nechako_tb','-Mdir',d+'/obj','-o','tb'] + tb + files + macros
    r = subprocess.run(cmd, cwd=root, capture_output=True, text=True)
    if r.returncode: return name, 'BUILD FAIL ' + r.stderr[-300:]
    res = []
    for rn, args in runs:
        try:
            out = subprocess.run([d+'/obj/tb'] + args + ['+verilator+rand+reset+2','+verilator+seed+7','+period_ns=0.909'], cwd=root, capture_output=True, text=True, timeout=120).stdout
        except subprocess.TimeoutExpired:
            res.append(rn + ': hung for 120 s')
            continue
        last = [l for l in out.splitlines() if not l.startswith('- ')][-1:] 
        if last != ['BENCH PASS']:
            err = [l for l in out.splitlines() if l.startswith('ERROR')][:1]
            res.append(rn + ': ' + (err[0][:150] if err else (last[0] if last else 'no output')))
    if os.environ.get('KEEP') is None: shutil.rmtree(d+'/obj', ignore_errors=True)
    return name, res
bad = 0
with cf.ThreadPoolExecutor(jobs) as ex:
    for name, res in ex.map(build, sel):
        if isinstance(res, str):
            print(name, res)
            bad += 1
            continue
        print(f'{name}: {"CAUGHT by " + str(len(res)) + " runs" if res else "SURVIVED"}')
        bad += not res
        for r in res[:4]: print('    ', r)
print(f'mutants of the TRI64 and IRQ_ENABLE logic: {len(sel) - bad} of {len(sel)} caught')
sys.exit(1 if bad else 0)
