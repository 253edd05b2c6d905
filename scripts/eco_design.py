"""Write the design file of the patched source copy, with every source path pointing into the copy."""
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", required=True, help="the patched copy, as a path from the project's root")
    parser.add_argument("--design", required=True, help="the design file inside the copy, as a path from the copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(os.path.join(args.src, args.design)) as handle:
        design = json.load(handle)

    def moved(path):
        copied = os.path.join(args.src, path)
        if not os.path.exists(copied):
            raise SystemExit(f"{path} is named in {args.design} but is not in the copy")
        return copied

    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    design["model"] = moved(design["model"])
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
