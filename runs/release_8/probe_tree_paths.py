# probe: path wire (sum of Manhattan hops from the root buffer) of each core_clk leaf from probe_tree.tcl output; python3 probe_tree_paths.py <probe output>
import sys
rows={}
for l in open(sys.argv[1]):
    f=l.split()
    if len(f)!=11 or f[0]=='name': continue
    try: rows[f[0]]=dict(d=int(f[2]),x=float(f[3]),y=float(f[4]),regs=int(f[6]),a=float(f[7]),r=float(f[8]),drv=f[9],hop=float(f[10]))
    except ValueError: pass
def plen(n):
    s=0; k=0
    while n in rows:
        s+=rows[n]['hop']; n=rows[n]['drv']; k+=1
    return s
leaves=[(plen(n),n) for n,r in rows.items() if r['regs']>0]
leaves.sort(reverse=True)
import statistics
v=[p for p,_ in leaves]
print('leaves',len(v),'path um max %.0f p90 %.0f median %.0f'%(v[0],sorted(v)[int(.9*len(v))],statistics.median(v)))
print('max hop of any tree cell: %.1f'%max(r['hop'] for n,r in rows.items() if not n.startswith('core_clk_root') and r['drv']!='core_clk_root_buffer'))
for p,n in leaves[:8]: print('%.0f'%p,n,rows[n]['r'])
