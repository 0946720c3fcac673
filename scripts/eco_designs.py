"""Design descriptions of the ECO revision: each file that the patched copy holds is read from there."""
import json
import os
import sys

source, out = sys.argv[1], sys.argv[2]


def moved(value):
    if isinstance(value, dict):
        return {key: moved(item) for key, item in value.items()}
    if isinstance(value, list):
        return [moved(item) for item in value]
    if isinstance(value, str) and os.path.isfile(os.path.join(source, value)):
        return os.path.join(source, value)
    return value


for name in sorted(os.listdir(os.path.join(source, "designs"))):
    with open(os.path.join(source, "designs", name)) as file:
        design = json.load(file)
    with open(os.path.join(out, name), "w") as file:
        json.dump(moved(design), file, indent=2)
        file.write("\n")
