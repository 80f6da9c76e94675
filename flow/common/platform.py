import os
import pathlib
import sys


def main():
    stock = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    if not (stock / "config.mk").is_file():
        sys.exit(f"platform.py: no platform at {stock}")
    target = pathlib.Path(sys.argv[1])
    target.mkdir(parents=True, exist_ok=True)

    # The frozen design is built on the kit as released, so every entry is a link.
    for entry in stock.iterdir():
        link = target / entry.name
        if link.is_symlink() and os.readlink(link) == str(entry):
            continue
        if link.is_symlink() or link.is_file():
            link.unlink()
        link.symlink_to(entry)


if __name__ == "__main__":
    main()
