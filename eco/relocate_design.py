"""Point the patched copy's design description at the patched files."""
import json
import sys

path, root = sys.argv[1:3]
# --data: the bench's case files are generated into the copy as well
data = '--data' in sys.argv[3:]
with open(path) as handle:
    design = json.load(handle)


def moved(name):
    return f'{root}/{name}' if name.split('/')[0] in ('rtl', 'tb', 'model') else name


design['files'] = [moved(name) for name in design['files']]
design['bench']['files'] = [moved(name) for name in design['bench']['files']]
design['model'] = moved(design['model'])
if data:
    design['bench']['data'] = [f'{root}/{name}' for name in design['bench']['data']]
with open(path, 'w') as handle:
    json.dump(design, handle, indent=2)
    handle.write('\n')
