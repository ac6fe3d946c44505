import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import ccmodel  # noqa: E402
from netlist_sim import Simulator  # noqa: E402

# Addresses of the ring's register map that the stimulus draws from, with ID and ERRORS most often
ADDRESSES = [0x0000, 0x0002] * 6 + [0x0001, 0x0003, 0x0006, 0x0010, 0x0020, 0x0022, 0x0040, 0x0080, 0x0102,
                                      0x1000, 0x1001, 0x8002, 0x4000, 0x0200, 0xFFFF, 0x0012]


def flop_output(sim, prefix, register):
    """The net and polarity that carry a register's value: (net, inverted)."""
    pattern = re.compile(r"^\\" + re.escape(prefix + register) + r"\$_")
    for master, name, pins in sim.instances:
        if pattern.match(name):
            if "QN" in pins:
                return pins["QN"], True
            return pins["Q"], False
    sys.exit(f"find_nets: no register {prefix}{register}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("libs", nargs="+")
    parser.add_argument("--prefix", default="")
    parser.add_argument("--segments", type=int, default=8)
    parser.add_argument("--width", type=int, default=4096)
    args = parser.parse_args()

    sim = Simulator(args.netlist, args.libs, width=args.width)
    sim.randomize_free()
    width = sim.width
    mask = sim.mask
    rand = sim.random

    def register(name, value):
        net, inverted = flop_output(sim, args.prefix, name)
        sim.assign(net, ~value if inverted else value)

    def read(name):
        net, inverted = flop_output(sim, args.prefix, name)
        value = sim.value(net)
        return (~value & mask) if inverted else value

    # STIMULUS
    addresses = [rand.choice(ADDRESSES) for _ in range(width)]
    for bit in range(16):
        register(f"u_ring.address[{bit}]", sum(((a >> bit) & 1) << k for k, a in enumerate(addresses)))
    ops = [rand.choice([0, 0, 1, 1, 2, 4, 5, 7]) for _ in range(width)]
    for bit in range(3):
        register(f"u_ring.op[{bit}]", sum(((o >> bit) & 1) << k for k, o in enumerate(ops)))
    lengths = [rand.randrange(4) for _ in range(width)]
    counts = [rand.randrange(4) for _ in range(width)]
    for bit in range(8):
        register(f"u_ring.length[{bit}]", sum(((n >> bit) & 1) << k for k, n in enumerate(lengths)))
        register(f"u_ring.count[{bit}]", sum(((n >> bit) & 1) << k for k, n in enumerate(counts)))

    def vector(values):
        return sum(int(bool(v)) << k for k, v in enumerate(values))

    # Packets are mostly inside a taken payload, so that the write and read terms are seen often.
    def often(probability):
        return vector(rand.random() < probability for _ in range(width))

    sim.assign("ring_in_valid", often(0.9))
    sim.assign("ring_in_sop", often(0.1))
    register("u_ring.taken", often(0.9))
    register("u_ring.packet_fault", often(0.1))

    registers = ccmodel.Registers(args.segments)
    is_errors = vector(a == 0x0002 for a in addresses)
    is_id = vector(a == 0x0000 for a in addresses)
    writable = vector(registers.writable(a) for a in addresses)
    op_write = vector(o == 0 for o in ops)
    op_read = vector(o == 1 for o in ops)
    count_end = vector(c == n for c, n in zip(counts, lengths))

    in_valid = sim.value("ring_in_valid")
    in_sop = sim.value("ring_in_sop")
    taken = read("u_ring.taken")
    packet_fault = read("u_ring.packet_fault")
    payload = in_valid & ~in_sop & taken & ~count_end & mask
    write_word = payload & ~packet_fault & op_write & mask
    read_word = payload & ~packet_fault & op_read & mask

    state0 = read("u_commit_ring.state[0]")
    state1 = read("u_commit_ring.state[1]")
    idle = ~state0 & ~state1 & mask
    release = ~state0 & state1 & mask
    acknowledge = read("u_commit_ring.u_acknowledge_sync.sync_out")
    retry = release & ~acknowledge & read("u_commit_ring.once_accepted") & read("u_commit_ring.result_held") & mask
    handshake_idle = idle | (release & ~acknowledge & ~retry & mask)
    frozen = (~handshake_idle & mask) | read("u_commit_ring.defaults_pending")

    ring_rst = ~read("u_rst_ring.released") & mask

    targets = {
        "ring_rst": ring_rst,
        "is_errors": is_errors,
        "is_id": is_id,
        "write_word": write_word,
        "read_word": read_word,
        "frozen": frozen,
        "write_refused_word": write_word & writable & frozen,
        "reg_write": write_word & writable & ~frozen & mask,
        "errors_write": write_word & writable & ~frozen & is_errors & mask,
        "errors_write_new": write_word & is_errors,
        "id_read": read_word & is_id,
        "address_bits_2_15_zero": vector((a >> 2) == 0 for a in addresses),
        "address_upper_zero_bit0_zero": vector((a >> 2) == 0 and a & 1 == 0 for a in addresses),
    }
    for name, value in targets.items():
        ones = bin(value).count("1")
        print(f"target {name}: {ones} of {width} vectors true")

    found = {name: [] for name in targets}
    for net in list(sim.driver):
        value = sim.value(net)
        for name, target in targets.items():
            if value == target:
                found[name].append((net, "true"))
            elif value == (~target & mask):
                found[name].append((net, "inverted"))
    for name, nets in found.items():
        listed = ", ".join(f"{net} ({polarity}, {len(sim.loads.get(net, []))} loads)" for net, polarity in nets[:12])
        print(f"net {name}: {listed or 'none'}")


if __name__ == "__main__":
    main()
