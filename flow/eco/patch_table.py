#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# patch_table.py : logic patch as a table for the layout tool
# ----------------------------------------------------------------------------
import argparse
import json
import sys


def fail(message):
    sys.exit(f"patch_table.py: {message}")


def text(value, where):
    if not isinstance(value, str) or not value or any(c in value for c in "\t\r\n"):
        fail(f"{where} is not a name: {value!r}")
    return value


def main():
    parser = argparse.ArgumentParser(
        description="Check the shape of a patch.json and write its spares, connections and new nets "
                    "as tab-separated rows, which a layout script splits without a JSON reader.")
    parser.add_argument("patch")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.patch) as stream:
        patch = json.load(stream)
    if not isinstance(patch, dict):
        fail("the patch is not a JSON object")
    for key in ("spares_used", "connections", "new_nets"):
        if not isinstance(patch.get(key), list):
            fail(f"the patch has no list {key}")
    if not patch["connections"]:
        fail("the patch has no connection")

    # Rows: spare NAME MASTER, connection INSTANCE PIN NET, new_net NAME
    rows = []
    for index, entry in enumerate(patch["spares_used"]):
        if not isinstance(entry, dict) or not {"instance", "master"} <= entry.keys():
            fail(f"spares_used[{index}] lacks instance or master")
        rows.append(("spare", text(entry["instance"], f"spares_used[{index}].instance"),
                     text(entry["master"], f"spares_used[{index}].master")))
    for index, entry in enumerate(patch["connections"]):
        if not isinstance(entry, dict) or sorted(entry) != ["instance", "net", "pin"]:
            fail(f"connections[{index}] holds {sorted(entry) if isinstance(entry, dict) else entry}, "
                 "not exactly instance, pin and net")
        rows.append(("connection",) + tuple(text(entry[key], f"connections[{index}].{key}")
                                            for key in ("instance", "pin", "net")))
    for index, name in enumerate(patch["new_nets"]):
        rows.append(("new_net", text(name, f"new_nets[{index}]")))

    with open(args.output, "w") as stream:
        for row in rows:
            stream.write("\t".join(row) + "\n")
    print(f"patch_table.py: {len(patch['spares_used'])} spares, {len(patch['connections'])} connections, "
          f"{len(patch['new_nets'])} new nets")


if __name__ == "__main__":
    main()
