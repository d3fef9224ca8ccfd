# Development script of run 041 (runs/041_view_input_slews.rst); not part of the flow.
# development: setup arcs from the setup-slew view, hold arcs from the hold-slew view
import re,sys
setup=open(sys.argv[1]).read(); hold=open(sys.argv[2]).read()
def holds(text):
    d={}
    for m in re.finditer(r'pin\("([^"]+)"\) \{(.*?)\n    \}',text,re.S):
        for t in re.finditer(r'timing\(\) \{.*?\n      \}',m.group(2),re.S):
            if 'hold_rising' in t.group(0) or 'removal_rising' in t.group(0):
                d[(m.group(1),re.search(r'timing_type : (\w+)',t.group(0)).group(1))]=t.group(0)
    return d
h=holds(hold); n=[0]
def pin(m):
    body=m.group(0)
    def tim(t):
        k=(m.group(1),re.search(r'timing_type : (\w+)',t.group(0)).group(1))
        if k in h: n[0]+=1; return h[k]
        return t.group(0)
    return re.sub(r'timing\(\) \{.*?\n      \}',tim,body,flags=re.S)
out=re.sub(r'pin\("([^"]+)"\) \{.*?\n    \}',pin,setup,flags=re.S)
open(sys.argv[3],'w').write(out); print('replaced',n[0],'of',len(h))
