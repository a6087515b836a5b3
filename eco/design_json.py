import json
import os
import sys

source, prefix, target = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    return os.path.join(prefix, path)


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
text = json.dumps(design, indent=2) + "\n"
if not os.path.exists(target) or open(target).read() != text:
    with open(target, "w") as file:
        file.write(text)
