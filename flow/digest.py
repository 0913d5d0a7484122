"""Content digests of a build's stage outputs, and the comparison of two builds' digests.

    digest.py write --build DIR --stages NAME=FILE ... --out FILE   one SHA-256 a stage, in the order given
    digest.py compare A B                                          fails at the first stage whose digests differ

A database (.odb) is written out as DEF by OpenROAD and the DEF is digested, since the database file itself is not
the same from one write to the next. Netlists and GDS are digested as they are. No line is left out of any digest:
OpenROAD's DEF and Verilog and Yosys's Verilog carry no date and no path of the checkout, and the GDS is written
without timestamps (flow/gds.py). The DEF is still searched for the checkout's path, and a digest fails if it holds it.
"""
import argparse
import concurrent.futures
import hashlib
import os
import subprocess
import sys
import tempfile

DEF_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "digest_def.tcl")


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def def_digest(odb, openroad, work):
    """DEF of one database, written by OpenROAD in a session of its own."""
    def_file = os.path.join(work, os.path.basename(odb) + ".def")
    log = def_file + ".log"
    env = dict(os.environ, DIGEST_ODB=odb, DIGEST_DEF=def_file)
    with open(log, "w") as handle:
        status = subprocess.run([openroad, "-no_init", "-exit", DEF_SCRIPT], env=env, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(def_file):
        raise RuntimeError(f"OpenROAD could not write the DEF of {odb} (log {log})")
    checkout = os.path.abspath(os.getcwd()).encode()
    with open(def_file, "rb") as handle:
        if checkout in handle.read():
            raise RuntimeError(f"the DEF of {odb} holds the checkout's path {checkout.decode()}")
    digest = sha256_of(def_file)
    os.remove(def_file)
    return digest


def write(args):
    stages = []
    for entry in args.stages:
        name, sep, path = entry.partition("=")
        if not sep or not name or not path:
            sys.exit(f"digest: stage '{entry}' is not NAME=FILE")
        if not os.path.isfile(path):
            sys.exit(f"digest: {name}: {path} does not exist")
        stages.append((name, path))
    with tempfile.TemporaryDirectory() as work:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = []
            for name, path in stages:
                if path.endswith(".odb"):
                    futures.append(pool.submit(def_digest, path, args.openroad, work))
                else:
                    futures.append(pool.submit(sha256_of, path))
            lines = []
            for (name, path), future in zip(stages, futures):
                try:
                    digest = future.result()
                except RuntimeError as error:
                    sys.exit(f"digest: {name}: {error}")
                kind = "def" if path.endswith(".odb") else "file"
                lines.append(f"{name} {kind} {digest} {os.path.basename(path)}")
    with open(args.out, "w") as handle:
        handle.write("# stage kind sha256 file (flow/digest.py)\n")
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"digest: {len(lines)} stages written to {args.out}")


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"digest: {path} does not exist")
    stages = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ("def", "file") or len(fields[2]) != 64:
                sys.exit(f"digest: {path}:{number}: unparsed line: {line.rstrip()}")
            stages.append((fields[0], fields[2]))
    if not stages:
        sys.exit(f"digest: {path} holds no stage")
    return stages


def compare(args):
    first = read(args.first)
    second = read(args.second)
    if [name for name, _ in first] != [name for name, _ in second]:
        print(f"FAIL digests: the two files list other stages ({args.first}, {args.second})")
        return 1
    differing = [name for (name, a), (_, b) in zip(first, second) if a != b]
    for (name, a), (_, b) in zip(first, second):
        print(f"{name:16s} {'equal' if a == b else 'DIFFER'}  {a[:16]}  {b[:16]}")
    if differing:
        print(f"FAIL digests: {len(differing)} of {len(first)} stages differ, the first at {differing[0]}")
        return 1
    print(f"PASS digests: all {len(first)} stages equal")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--stages", nargs="+", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("--openroad", default="openroad")
    writer.add_argument("--jobs", type=int, default=4)
    comparer = commands.add_parser("compare")
    comparer.add_argument("first")
    comparer.add_argument("second")
    args = parser.parse_args()
    if args.command == "write":
        write(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
