#!/usr/bin/env python3
"""Flow stage runner"""

import argparse
import glob
import hashlib
import json
import os
import subprocess
import sys
import time


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--after", action="append", default=[],
                        help="stage folder whose outputs this stage reads")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    stage_dir = os.path.join(args.build, args.stage)
    stamp_path = os.path.join(stage_dir, "stamp.json")
    label = f"{os.path.basename(args.build)} {args.stage}"

    # Key the stage on the content of its inputs, since a new checkout has new file dates
    key = hashlib.sha256()
    key.update(" ".join(command).encode())
    files = []
    for pattern in args.inputs:
        found = sorted(glob.glob(pattern))
        if not found:
            sys.exit(f"stage {label}: input {pattern} not found")
        files.extend(found)
    for path in sorted(set(files)):
        key.update(path.encode())
        key.update(file_digest(path).encode())
    for name in sorted(os.environ):
        if any(name == prefix or name.startswith(prefix) for prefix in args.settings):
            key.update(f"{name}={os.environ[name]}".encode())
    for previous in args.after:
        previous_stamp = os.path.join(previous, "stamp.json")
        if not os.path.exists(previous_stamp):
            sys.exit(f"stage {label}: {previous} has not run")
        with open(previous_stamp) as handle:
            key.update(json.dumps(json.load(handle)["outputs"], sort_keys=True).encode())
    key = key.hexdigest()

    # Skip the stage when nothing changed
    if os.path.exists(stamp_path):
        with open(stamp_path) as handle:
            stamp = json.load(handle)
        outputs_present = all(
            os.path.exists(os.path.join(stage_dir, name)) for name in stamp["outputs"])
        if stamp["key"] == key and outputs_present:
            print(f"stage {label}: up to date")
            return
        os.remove(stamp_path)

    # Run it with its log beside the outputs
    os.makedirs(stage_dir, exist_ok=True)
    environment = dict(os.environ, STAGE_DIR=stage_dir)
    print(f"stage {label}: running {' '.join(command)}", flush=True)
    start = time.time()
    with open(os.path.join(stage_dir, "log.txt"), "w", buffering=1) as log:
        # Ask for line-buffered output so that the log follows a long step as it runs
        process = subprocess.Popen(["stdbuf", "-oL", *command], env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(("floorplan:", "scan:", "pdn:", "place:", "synth:", "cts:", "grt:", "route:", "final:",
                                "views:", "stream:", "image:", "report:", "repair:", "trim:", "eco:", "Error", "ERROR", "[ERROR")):
                print(f"  {line.rstrip()}", flush=True)
        status = process.wait()
    minutes = (time.time() - start) / 60
    if status != 0:
        sys.exit(f"stage {label}: failed after {minutes:.1f} min, see {stage_dir}/log.txt")
    missing = [name for name in args.outputs if not os.path.exists(os.path.join(stage_dir, name))]
    if missing:
        sys.exit(f"stage {label}: did not write {' '.join(missing)}")

    # Record the outputs for the next stage
    outputs = {name: file_digest(os.path.join(stage_dir, name)) for name in args.outputs}
    with open(stamp_path, "w") as handle:
        json.dump({"key": key, "outputs": outputs, "minutes": round(minutes, 1)}, handle, indent=1)
    print(f"stage {label}: done in {minutes:.1f} min")


if __name__ == "__main__":
    main()
