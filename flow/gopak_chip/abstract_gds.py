#!/usr/bin/env python3
"""GDS stand-in for the core partition from its LEF: outline and pin metal only."""

import argparse

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map of the kit")
    args = parser.parse_args()

    options = kdb.LoadLayoutOptions()
    options.lefdef_config.map_file = args.map
    layout = kdb.Layout()
    layout.read(args.lef, options)

    # The abstract blocks every layer over the whole outline. As metal those
    # sheets would short every chip wire above the partition, so they go.
    for index in layout.layer_indexes():
        if "LEFOBS" in layout.get_info(index).name:
            layout.delete_layer(index)

    layout.write(args.output)


if __name__ == "__main__":
    main()
