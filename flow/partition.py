# sorts the packed cells of sda_top into channel A, channel B and the rest, for the
# floorplan and the placement picture

# the first matching prefix names the group; capture and its record buffers, and the
# engine front, are groups of their own, so that each can be held in its own box
PREFIXES = [
    ("u_channel_a.u_capture.", "a_capture"),
    ("u_channel_a.u_buffers.", "a_capture"),
    ("u_channel_a.u_engine.u_front.", "a_front"),
    ("u_channel_a.", "a"),
    ("u_channel_b.u_capture.", "b_capture"),
    ("u_channel_b.u_buffers.", "b_capture"),
    ("u_channel_b.u_engine.u_front.", "b_front"),
    ("u_channel_b.", "b"),
    ("u_control.cap_a_bridge.", "a_capture"),
    ("u_control.cap_b_bridge.", "b_capture"),
]

# synthesis names a cell after the net it drives, so a channel's read logic and output
# registers can carry the name of the unit they feed; a cell outside the channels by
# name keeps that place only when its source line is outside them too, and the others
# are placed by their neighbours
CHANNEL_SOURCES = ("rtl/engine/", "rtl/capture/", "rtl/channel/")
PLACEABLE = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}

# the trigger handshakes between the captures go by clock, each side with its own
# capture; synthesis merges the two reset synchronizers that share a clock and an
# input, so their names do not tell the side
HANDSHAKES = ("u_trigger_to_a.", "u_trigger_to_b.")
CAPTURE_CLOCKS = {"cap_a_clk": "a_capture", "cap_b_clk": "b_capture"}

# nets with more users than this say nothing about where a cell belongs
VOTE_FANOUT = 32

# inputs that the packer connects only inside one cluster: the carry input, the second
# LUT of a LUT5, the inputs of a wider mux, the data input of a flip-flop that shares
# the slice of the logic cell feeding it, and the write ports of distributed RAM
CLUSTER_INPUTS = {"FCI", "F1", "FXA", "FXB", "DI", "WAD0", "WAD1", "WAD2", "WAD3", "WD"}

# the parts of a carry cell or of a distributed RAM keep its name with a suffix
CLUSTER_SUFFIXES = ("$CCU2_COMB", "$RAMW_SLICE", "$RAMW_BLOCK", "$DPRAM_COMB")
CONSTANTS = ("$PACKER_GND", "$PACKER_VCC")


def entries(mapping):
    # the map iterators of the nextpnr bindings have no __iter__ of their own
    iterator = mapping.__iter__()
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


def named_group(name, source, kind=""):
    for prefix, group in PREFIXES:
        if name.startswith(prefix):
            return group
    # a block RAM is named after the memory it holds, whatever its source line in
    # the cell library, so its name places it; voted by its neighbours, the flash
    # buffer went to a capture box whose block RAM sites were all taken
    if kind == "DP16KD" and not name.startswith("$"):
        return "rest"
    if name.startswith("$") or not source.startswith("rtl/") \
            or any(folder in source for folder in CHANNEL_SOURCES):
        return None
    return "rest"


def clock_group(cell):
    # a flip-flop by its clock, a logic cell by the clock of the flip-flops it feeds
    nets = []
    if cell.type == "TRELLIS_FF":
        nets = [cell.ports["CLK"].net] if "CLK" in cell.ports else []
    else:
        for port_name, port in entries(cell.ports):
            if port.net is not None and str(port.type).endswith("OUT"):
                nets += [user.cell.ports["CLK"].net for user in entries(port.net.users)
                         if user.cell.type == "TRELLIS_FF" and "CLK" in user.cell.ports]
    for net in nets:
        if net is None:
            continue
        for clock, group in CAPTURE_CLOCKS.items():
            if net.name.endswith(clock):
                return group
    return None


def find(parent, name):
    root = name
    while parent[root] != root:
        root = parent[root]
    while parent[name] != root:
        parent[name], name = root, parent[name]
    return root


def assign_groups(ctx):
    cells = {name: cell for name, cell in entries(ctx.cells) if cell.type in PLACEABLE}
    group = {name: named_group(name, str(cell.attrs["src"]) if "src" in cell.attrs else "", cell.type)
             for name, cell in cells.items()}
    for name, cell in cells.items():
        if name.startswith(HANDSHAKES):
            group[name] = clock_group(cell)
    parent = {name: name for name in cells}

    def join(first, second):
        if first in parent and second in parent:
            parent[find(parent, first)] = find(parent, second)

    # cells that the packer keeps together
    neighbours = {name: set() for name in cells}
    for name, net in entries(ctx.nets):
        driver = net.driver.cell.name if net.driver.cell is not None else None
        users = [user for user in entries(net.users)]
        if driver in cells and driver not in CONSTANTS:
            for user in users:
                if user.port in CLUSTER_INPUTS:
                    join(driver, user.cell.name)
        if len(users) <= VOTE_FANOUT:
            members = [driver] + [user.cell.name for user in users]
            members = [member for member in members if member in cells]
            for member in members:
                neighbours[member].update(members)
    first_part = {}
    for name in cells:
        for suffix in CLUSTER_SUFFIXES:
            if suffix in name:
                join(name, first_part.setdefault(name[: name.rindex(suffix)], name))

    # unnamed cells take the group of most of their neighbours, in a few passes
    for _ in range(8):
        changed = False
        for name in cells:
            if group[name] is not None:
                continue
            votes = {}
            for other in neighbours[name]:
                if other != name and group[other] is not None:
                    votes[group[other]] = votes.get(group[other], 0) + 1
            if votes:
                group[name] = max(sorted(votes), key=votes.get)
                changed = True
        if not changed:
            break

    # every cluster goes whole to the group of most of its members
    members = {}
    for name in cells:
        members.setdefault(find(parent, name), []).append(name)
    for cluster in members.values():
        if len(cluster) == 1:
            continue
        votes = {}
        for name in cluster:
            if group[name] is not None:
                votes[group[name]] = votes.get(group[name], 0) + 1
        chosen = max(sorted(votes), key=votes.get) if votes else "rest"
        for name in cluster:
            group[name] = chosen

    return {name: (value or "rest") for name, value in group.items()}
