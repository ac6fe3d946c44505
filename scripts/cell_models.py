import pathlib
import re
import sys

# The kit ships behavioral models for the RVT flavour alone. The LVT and SLVT cells have the same
# functions, so their modules are copies under the other flavours' names.
FLAVOURS = ("L", "SL")
MODULE = re.compile(r"^module (\w+)_ASAP7_75t_R\b")
OUTPUT_BUFFER = re.compile(r"^(\s*)buf \((QN?), ")


def segments(text):
    """The file as a list of (cell name or None, lines), one entry per module or per other line."""
    parts = []
    name = None
    for line in text.splitlines():
        if name is None:
            start = MODULE.match(line)
            if start:
                name = start.group(1)
                block = [line]
            else:
                parts.append((None, [line]))
            continue
        block.append(line)
        if line.strip() == "endmodule":
            parts.append((name, block))
            name = None
    return parts


# Every cell model has zero delay. A flop output that changes in the same time step as a
# buffered clock races the flops downstream, so flops get 10 ps from clock to output.
def delayed(name, lines):
    if not name.startswith(("DFF", "SDF")):
        return lines
    return [OUTPUT_BUFFER.sub(r"\1buf #(0.01) (\2, ", line) for line in lines]


def main():
    platform, output = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    sources = sorted((platform / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) != 5:
        sys.exit(f"cell models: expected five model files in {platform}, found {len(sources)}")

    text = []
    flops = 0
    for source in sources:
        parts = segments(source.read_text())
        text.append(f"// {source.name}, flop outputs delayed")
        for name, lines in parts:
            changed = lines if name is None else delayed(name, lines)
            flops += changed != lines
            text.extend(changed)
        for flavour in FLAVOURS:
            text.append(f"// {source.name} as flavour {flavour}")
            text.append("`timescale 1ns/10ps")
            for name, lines in parts:
                if name is None:
                    continue
                lines = delayed(name, lines)
                text.append(lines[0].replace(f"{name}_ASAP7_75t_R", f"{name}_ASAP7_75t_{flavour}", 1))
                text.extend(lines[1:])

    if flops == 0:
        sys.exit("cell models: no flop output found to delay")
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(text) + "\n")
    print(f"cell models: {output}, {flops} flop models delayed, flavours R {' '.join(FLAVOURS)}")


if __name__ == "__main__":
    main()
