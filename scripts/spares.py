# ============================================================================
# spares.py : spare cells by the flow's name rule
# ============================================================================
"""A cell is a spare when its name is spare_NN_KIND with a kind of the
cluster table in flow/common/spares.tcl. The checks then hold it to that
table: the kind's master, and every input but a flop's clock on the
cluster's tie net spare_NN_low."""

import os
import re

TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common", "spares.tcl")
NAME = re.compile(r"^spare_(\d{2})_(\w+)$")
CLOCK_PIN = "CLK"


class SpareError(Exception):
    pass


def read_table(path=TABLE):
    """Kinds and masters of one cluster, in the table's order."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SpareError(f"cannot read {path}: {error.strerror}")
    match = re.search(r"^set spare_cells \{(.*?)^\}", text, re.S | re.M)
    if not match:
        raise SpareError(f"{path} has no spare_cells table")
    words = match.group(1).split()
    if not words or len(words) % 3:
        raise SpareError(f"unparsed spare_cells table in {path}")
    return {words[index]: words[index + 1] for index in range(0, len(words), 3)}


def spare_of(name, table):
    """(cluster, kind) of a spare's name, or None for any other cell."""
    match = NAME.match(name)
    if not match or match.group(2) not in table:
        return None
    return int(match.group(1)), match.group(2)


def tie_net(cluster):
    return f"spare_{cluster:02d}_low"


def problems(name, master, inputs, table):
    """What keeps a named spare from its rule; inputs maps pin to net."""
    cluster, kind = spare_of(name, table)
    found = []
    if master != table[kind]:
        found.append(f"{name} is a {master}, not a {table[kind]}")
    for pin, net in sorted(inputs.items()):
        if pin != CLOCK_PIN and net != tie_net(cluster):
            found.append(f"{name}/{pin} is on {net or 'no net'}, not {tie_net(cluster)}")
    return found


def missing(spares, clusters, table):
    """Names of the cells that the clusters 0 to clusters-1 lack."""
    return [f"spare_{cluster:02d}_{kind}" for cluster in range(clusters) for kind in table
            if f"spare_{cluster:02d}_{kind}" not in spares]
