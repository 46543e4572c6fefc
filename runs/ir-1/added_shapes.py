# ----------------------------------------------------------------------------
# added_shapes.py    Database and added supply shapes of a grid trial
# ----------------------------------------------------------------------------

from openroad import Design, Tech


# The caller keeps the tech and design, or their deletion frees the block
def open_block(database):
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    return tech, design, design.getBlock()


def read_added(path):
    wanted = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "via":
                wanted.add(("via", fields[1], fields[2], tuple(int(v) for v in fields[4:8])))
            elif fields[0] == "wire":
                wanted.add(("wire", fields[1], fields[2], tuple(int(v) for v in fields[3:7])))
    return wanted
