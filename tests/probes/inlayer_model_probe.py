#!/usr/bin/env python3
"""Per-net model of the extraction without context: for each signal net that
tests/check_correlation.tcl measures, its capacitance worked out from the rules' tables for a wire
over nothing ('Metal n OVER 0'), side by side, from the distance to the nearest metal of another
net on each side along its drawn length (the shapes that track_use_probe.tcl writes), compared
with the extractor's totals with -context_depth 0 (inlayer_model_probe.tcl) of the same database.
Where the two agree, the model's own split by layer is a known answer for each layer's share.
Wrong-way pieces are counted without neighbours. Not a check: it measures only.

    python3 tests/probes/inlayer_model_probe.py shapes.txt depth0.spef
"""
import sys, bisect
import numpy as np
from collections import defaultdict
sys.path.insert(0, __file__.rsplit('/', 1)[0])
from track_use_probe import merge, subtract, length, Track
from layer_c_probe import read_spef
import os
RULES=os.environ.get('FLOW_HOME','/opt/orfs/flow')+'/platforms/asap7/rcx_patterns.rules'
def over0(level):
    rows=[];on=False
    for line in open(RULES):
        if line.strip()==f'Metal {level} OVER 0': on=True; continue
        if on and line.startswith('END DIST'): break
        if on and len(line.split())==4: rows.append([float(x) for x in line.split()])
    return rows
def tab(rows,s):
    if s>=rows[-1][0]: return rows[-1][1]+rows[-1][2]
    if s<=rows[0][0]: return rows[0][1]+rows[0][2]
    for p,r in zip(rows,rows[1:]):
        if p[0]<=s<=r[0]:
            f=(s-p[0])/(r[0]-p[0]); return sum(p[c]+f*(r[c]-p[c]) for c in (1,2))
shapes_path, spef_path = sys.argv[1:3]
LAYERS=["M2","M3","M4","M5","M6","M7"]
info={}; names={}; shapes=defaultdict(list)
for line in open(shapes_path):
    f=line.split()
    if f[0]=='layer': info[f[1]]=(f[2],int(f[3]),int(f[4]))
    elif f[0]=='n': names[int(f[1])]=f[2]
    else: shapes[f[2]].append((f[0], -1 if f[1]=='-' else int(f[1]), *map(int,f[3:7])))
model_layer=defaultdict(lambda: defaultdict(float)); drawn=defaultdict(lambda: defaultdict(float))
K=8
for layer in LAYERS:
    rows=over0(LAYERS.index(layer)+2)
    direction,pitch,width=info[layer]; half=width/2; hor=direction=='HORIZONTAL'
    def axes(s):
        _,_,xlo,ylo,xhi,yhi=s
        return (ylo,yhi,xlo,xhi) if hor else (xlo,xhi,ylo,yhi)
    centres=sorted({sum(axes(s)[:2]) for s in shapes[layer] if s[0] in 'sw' and (axes(s)[3]-axes(s)[2])>(axes(s)[1]-axes(s)[0])})
    by=defaultdict(list); own=defaultdict(list); meas=[]
    for s in shapes[layer]:
        kind,net=s[0],s[1]; c0,c1,a0,a1=axes(s)
        lo=bisect.bisect_right(centres,2*(c0-half)); hi=bisect.bisect_left(centres,2*(c1+half))-1
        for n in range(lo,hi+1):
            by[n].append((a0,a1))
            if kind!='p': own[(n,net)].append((a0,a1))
        if kind=='s':
            if (a1-a0)>(c1-c0):
                meas.append((bisect.bisect_left(centres,c0+c1),net,a0,a1))
            else:
                # wrong-way piece: no neighbour counted
                model_layer[net][layer]+=2*tab(rows,1.0)*(c1-c0)
    T={n:Track(v) for n,v in by.items()}; O={k:Track(v) for k,v in own.items()}; E=Track([])
    for n,net,a,b in meas:
        L=b-a
        for sd in (-1,1):
            free=[(a,b)]
            for k in range(1,K+1):
                t=n+sd*k
                if t<0 or t>=len(centres): break
                occ=subtract(T.get(t,E).inside(a,b), O.get((t,net),E).inside(a,b))
                hit=[]
                for lo,hi in free:
                    for ol,oh in occ:
                        if oh>lo and ol<hi: hit.append([max(lo,ol),min(hi,oh)])
                hit=[tuple(x) for x in merge(hit)]
                sp=(abs(centres[t]-centres[n])/2-width)/1000.0
                model_layer[net][layer]+=length(hit)*tab(rows,sp)
                free=subtract(free,hit)
                if not free: break
            model_layer[net][layer]+=length(free)*tab(rows,1.0)
tot=read_spef(spef_path)
ext=[];mod=[];nm=[];m4=[]
for net,name in names.items():
    if name in tot:
        ext.append(tot[name]); mod.append(sum(model_layer[net].values())); nm.append(name); m4.append(model_layer[net].get('M4',0))
ext=np.array(ext); mod=np.array(mod)   # model in pF/um*nm = fF*1e-3*... : pF/um * nm = pF*1e-3 = fF
print("nets",len(ext),"extracted total fF",round(ext.sum(),1),"model total fF",round(mod.sum(),1),"ratio",round(ext.sum()/mod.sum(),4))
r=ext/np.maximum(mod,1e-9)
print("per-net ratio percentiles 10/50/90", np.round(np.percentile(r[mod>1],[10,50,90]),3))
# fit extracted = sum_l a_l * model_l
A=np.array([[model_layer[n].get(l,0) for l in LAYERS] for n,name in names.items() if name in tot])
x,*_=np.linalg.lstsq(A,ext,rcond=None)
print("scale per layer (extracted / model, fitted)", dict(zip(LAYERS,np.round(x,3))))
idx=np.argsort(-(ext-mod))[:8]
for i in idx: print("  ",nm[i], round(ext[i],2), round(mod[i],2))
# direct attribution: the model's capacitance on each layer over the layer's modelled drawn length
lens=defaultdict(float); caps=defaultdict(float)
for layer in LAYERS:
    direction,pitch,width=info[layer]; hor=direction=='HORIZONTAL'
    for s in shapes[layer]:
        if s[0]=='s':
            _,_,xlo,ylo,xhi,yhi=s
            lens[layer]+=max(xhi-xlo,yhi-ylo)
for net in model_layer:
    for l,v in model_layer[net].items(): caps[l]+=v
print("model per drawn um (fF/um):", {l: round(caps[l]/lens[l]*1000,4) for l in LAYERS})
