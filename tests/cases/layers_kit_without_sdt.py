# ============================================================================
# layers_kit_without_sdt.py : kit layer files with SDT (88) left out
# ============================================================================
import os
import re
import sys

source, target = sys.argv[1:3]
os.makedirs(target, exist_ok=True)

# Every property entry drawn from layer 88 is dropped
with open(os.path.join(source, "asap7.lyp")) as properties:
    text = properties.read()
kept = re.sub(r"\s*<properties>(?:(?!</properties>).)*?<source>88/\d+@1</source>.*?</properties>",
              "", text, flags=re.S)
if kept == text:
    sys.exit("no SDT entry found in the layer properties")
with open(os.path.join(target, "asap7.lyp"), "w") as properties:
    properties.write(kept)

with open(os.path.join(source, "asap7.lyt")) as technology, \
        open(os.path.join(target, "asap7.lyt"), "w") as copy:
    copy.write(technology.read())
print(f"kit layer files without SDT in {target}")
