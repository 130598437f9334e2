import sys

source, target = sys.argv[1:3]

# the mesh inputs name a port that the block does not have
text = open(source).read()
line = "set mesh_inputs [get_ports {req_valid req_data[*] rsp_ready}]"
if line not in text:
    sys.exit(f"{source}: no line '{line}'")
text = text.replace(line, "set mesh_inputs [get_ports {req_valid req_data[*] rsp_ready rsp_credit}]")
open(target, "w").write(text)
print(f"{target}: rsp_credit added to the mesh inputs")
