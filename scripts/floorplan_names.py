# Macro and port group names of the floorplan pictures

import re

# Macro instances by wrapper, with a long and a short name
MACROS = [(r"u_bank\.g_bank\\?\[(\d+)", "bank {}", "bank{}"),
          (r"u_iqueue\.g_macro\\?\[(\d+)", "index queue {}", "iq{}"),
          (r"u_reorder\.g_rf\\?\[(\d+)", "reorder {}", "rob{}")]

# Port groups by interface, as the pin plan places them
PORT_GROUPS = [("core request", r"core_req_"), ("core response", r"core_rsp_"), ("channel command", r"chn_cmd_"),
               ("channel write", r"chn_(wdata|wack)"), ("channel read", r"chn_rdata"),
               ("register, scan, clocks and resets", r".")]


def macro_name(name, short=False):
    for pattern, long_text, short_text in MACROS:
        found = re.search(pattern, name)
        if found:
            return (short_text if short else long_text).format(found.group(1))
    return name


def port_group(name):
    for group, pattern in PORT_GROUPS:
        if re.match(pattern, name):
            return group
    return None
