import json
import os
import sys

copy = sys.argv[1]


def relocate(path, required=True):
    moved = os.path.join(copy, path)
    if os.path.exists(moved):
        return moved
    if required:
        sys.exit(f"{path} is not in {copy}")
    return path


for design in sys.argv[2:]:
    with open(design) as source:
        config = json.load(source)

    # sources, bench and vectors
    for group in (config, config["bench"]):
        for key in ("files", "inc", "data"):
            if key in group:
                group[key] = [relocate(path) for path in group[key]]

    # documents that stay in the repository (doc/ is not copied)
    for key in ("spec", "model"):
        if config.get(key):
            config[key] = relocate(config[key], required=False)

    with open(design, "w") as target:
        json.dump(config, target, indent=2)
        target.write("\n")
