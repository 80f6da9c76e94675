import os
import pathlib
import re
import sys

# Cells barred by the kit's late update, kept out of use from the first build.
BANNED_CELLS = [
    "sg13g2_dlygate4sd1_1",
    "sg13g2_dlygate4sd2_1",
    "sg13g2_buf_1",
    "sg13g2_inv_1",
    "sg13g2_sdfbbp_1",
]

EDITS = [
    (r"^export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_1 A X$",
     "export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_2 A X"),
    (r"^export DONT_USE_CELLS \+= \\$",
     "export DONT_USE_CELLS += " + " ".join(BANNED_CELLS) + " \\"),
]


def main():
    stock = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    target = pathlib.Path(sys.argv[1])
    target.mkdir(parents=True, exist_ok=True)

    for entry in stock.iterdir():
        if entry.name == "config.mk":
            continue
        link = target / entry.name
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(entry)

    # Each edit must match exactly once, so a changed platform stops the build here.
    text = (stock / "config.mk").read_text()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda match: replacement, text, flags=re.M)
        if count != 1:
            sys.exit(f"platform.py: '{pattern}' matched {count} lines in {stock / 'config.mk'}")

    config = target / "config.mk"
    if not config.exists() or config.read_text() != text:
        config.write_text(text)


if __name__ == "__main__":
    main()
