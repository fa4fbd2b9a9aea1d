# Floorplan output files

import os


def write_if_changed(path, text):
    # Keep the time stamp of an unchanged file, so that the flow does not rerun the floorplan.
    if os.path.exists(path):
        with open(path) as old:
            if old.read() == text:
                return
    with open(path, "w") as new:
        new.write(text)
    print(f"floorplan: wrote {path}")
