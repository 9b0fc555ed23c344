"""A copy of a design's RTL with one source edited, and the design
description that points at it, for the bad inputs of revision B1's checks"""

import json
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def edited_copy(design_path, build_dir, source, pattern, replacement, flags=0):
    """Copy the folder of the design's sources into build_dir/rtl, replace the
    one match of pattern in the source named, and write build_dir/design.json
    naming the copies. Exits if a source lies outside that folder or the
    pattern does not match exactly once."""
    design = json.loads(Path(design_path).read_text())
    named = [ROOT / name for name in design["files"] if Path(name).name == source]
    if len(named) != 1:
        sys.exit(f"rtl_copy: {design_path} lists {len(named)} files named {source}")
    source_dir = named[0].parent
    elsewhere = [name for name in design["files"] if (ROOT / name).parent != source_dir]
    if elsewhere:
        sys.exit(f"rtl_copy: {len(elsewhere)} sources of {design_path} are outside {source_dir}, such as {elsewhere[0]}")
    build_dir = Path(build_dir)
    copy_dir = build_dir / "rtl"
    shutil.rmtree(copy_dir, ignore_errors=True)
    shutil.copytree(source_dir, copy_dir)
    edited = copy_dir / source
    text, count = re.subn(pattern, replacement, edited.read_text(), flags=flags)
    if count != 1:
        sys.exit(f"rtl_copy: '{pattern}' matches {count} times in {edited}, not once")
    edited.write_text(text)
    design["files"] = [str(copy_dir / Path(name).name) for name in design["files"]]
    copy = build_dir / "design.json"
    copy.write_text(json.dumps(design, indent=2) + "\n")
    return copy
