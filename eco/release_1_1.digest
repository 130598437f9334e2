sha256 ea5de7590a802ede33cac899b387b853a8ffa8512bda71a6302135776b26dbea instances 227514
