import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    if len(sys.argv) != 2:
        sys.exit("design-files: give one design description")
    design = Path(sys.argv[1])
    try:
        files = json.loads(design.read_text())["files"]
    except (OSError, KeyError, TypeError, ValueError) as error:
        sys.exit(f"design-files: cannot read the file list of {design}: {error}")
    missing = [name for name in files if not (ROOT / name).is_file()]
    if not files or missing:
        sys.exit(f"design-files: {design} lists no files or missing ones: {' '.join(missing)}")
    print(" ".join(files))


if __name__ == "__main__":
    main()
