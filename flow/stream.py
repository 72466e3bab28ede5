import argparse
import pathlib

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--vts", nargs="+", default=["L", "SL"])
    parser.add_argument("--macros", nargs="+", default=[])
    args = parser.parse_args()
    platform = pathlib.Path(args.platform)

    tech = db.Technology()
    tech.load(str(platform / "KLayout" / "asap7.lyt"))
    options = tech.load_layout_options
    lefdef = options.lefdef_config

    # LEF paths are given whole, since the .lyt counts its own from the DEF's folder
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in args.vts]
    lefs += [platform / "lef" / f"{macro}.lef" for macro in args.macros]
    lefdef.lef_files = [str(path) for path in lefs]

    cells = db.Layout()
    for vt in args.vts:
        cells.read(str(platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds"))
    lefdef.macro_layouts = [cells]

    layout = db.Layout()
    layout.read(args.def_file, options)

    # every standard cell must come from the kit's GDS, not from its LEF
    drawn = {cell.name for cell in cells.each_cell()}
    standard = set()
    for path in lefs[1:1 + len(args.vts)]:
        for line in path.read_text().splitlines():
            if line.startswith("MACRO "):
                standard.add(line.split()[1])
    top = layout.top_cell()
    used = {layout.cell(inst.cell_index).name for inst in top.each_inst()}
    missing = sorted(name for name in used & standard if name not in drawn)
    if missing:
        raise SystemExit(f"no GDS for cells: {', '.join(missing[:10])}")

    layout.write(args.gds_file)
    print(f"{args.gds_file}: top {top.name}, {len(used)} cell kinds, {top.child_instances()} instances")


if __name__ == "__main__":
    main()
