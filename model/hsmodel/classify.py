"""VLAN and priority mapping of checked frames to contexts."""

from .cell import MAX_SEGMENT
from .ethernet import check_frame


class Classifier:
    def __init__(self, vlan_map, port_vid, pcp_class):
        if len(port_vid) != 8 or len(pcp_class) != 8:
            raise ValueError("port_vid and pcp_class need eight entries")
        self.vlan_map = vlan_map
        self.port_vid = list(port_vid)
        self.pcp_class = list(pcp_class)

    def classify(self, port, frame):
        status, tagged, vid, pcp = check_frame(frame)
        if status != "good":
            return status, None

        # Untagged frames take the port VLAN and priority 0. A priority tag
        # (VID 0) names no VLAN, so it takes the port VLAN with its own PCP.
        if not tagged or vid == 0:
            vid = self.port_vid[port]
        dest = self.vlan_map.get(vid)
        if dest is None:
            return "unmapped", None
        return "good", dest * 4 + self.pcp_class[pcp]

    @staticmethod
    def reservation(length):
        return -(-length // MAX_SEGMENT) + 1
